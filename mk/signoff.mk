# Sign-off

SIGNOFF_OUT ?= $(BUILD)/signoff/full
SIGNOFF_JOBS ?= 8
FINAL_DB := $(FLOW_OUT)/final.odb

HELP += "  signoff                     the flow to GDS, the project's own checks, and the whole sign-off run" \
        "  signoff-checks              floorplan, supply, scan chain, fanout, constraint, stage and skew checks"

.PHONY: signoff signoff-checks

# The floorplan check reads the placed database, since fill and wires on the
# routed one are outside what it measures.
signoff-checks: $(FLOW_OUT)/final.gds flow-checks flow-stages flow-skew flow-skew-final flow-tests
	CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/check_supply.tcl
	CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/check_scan_chains.tcl
	CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/check_fanout.tcl
	CHECK_DB=$(FINAL_DB) FLOW_SDC=sdc/func.sdc $(OPENROAD) scripts/check_sdc.tcl
	CHECK_DB=$(FINAL_DB) FLOW_SDC=sdc/shift.sdc $(OPENROAD) scripts/check_sdc.tcl

signoff: final scan-sim four-state signoff-checks
	signoff run signoff/baarn_rtt.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS)
