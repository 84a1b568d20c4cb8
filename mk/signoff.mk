# Sign-off

SIGNOFF_OUT ?= $(BUILD)/signoff/full
SIGNOFF_JOBS ?= 8
SIGNOFF_DB := $(FLOW_OUT)/eco.odb

HELP += "  signoff                     release 1.1.2: flow to the ECO'd GDS, views, every project check and the sign-off run" \
        "  signoff-checks              floorplan, supply, scan chain, fanout, constraint, stage and skew checks, and the checks' bad-input tests"

.PHONY: signoff signoff-checks signoff-release-build

# The floorplan check reads the placed database, since fill and wires on the
# routed one are outside what it measures. Skew is held on the tree and on
# the extracted ECO layout, which is the one handed off; the routed layout
# before the ECO is measured alone, as are the SRAM read paths. Stage
# balance is held on the placed design and on the extracted ECO layout.
SIGNOFF_REPORTS := $(SRAM_REPORT) $(FLOW_OUT)/reports/sram_paths_eco.txt $(FLOW_OUT)/reports/clock_skew_final.txt

signoff-checks: $(FLOW_OUT)/eco.gds flow-checks flow-stages flow-stages-eco flow-skew flow-skew-eco flow-tests handoff-tests antenna antenna-tests $(SIGNOFF_REPORTS)
	CHECK_DB=$(SIGNOFF_DB) $(OPENROAD) scripts/check_supply.tcl
	CHECK_DB=$(SIGNOFF_DB) $(OPENROAD) scripts/check_scan_chains.tcl
	CHECK_DB=$(SIGNOFF_DB) $(OPENROAD) scripts/check_fanout.tcl
	CHECK_DB=$(SIGNOFF_DB) FLOW_SDC=sdc/func.sdc $(OPENROAD) scripts/check_sdc.tcl
	CHECK_DB=$(SIGNOFF_DB) FLOW_SDC=sdc/shift.sdc $(OPENROAD) scripts/check_sdc.tcl

# Every check runs before make stops, and the target fails if any failed.
signoff-release-build: eco final handoff

signoff:
	@failed=""; \
	$(MAKE) signoff-release-build || failed="$$failed builds"; \
	$(MAKE) scan-sim SCAN_DESIGN=$(SIGNOFF_DB) || failed="$$failed scan-sim"; \
	$(MAKE) four-state four-state-netlist || failed="$$failed four-state"; \
	$(MAKE) model-test cases-check replica-bias-check replica-bias-tests || failed="$$failed model"; \
	$(MAKE) -k signoff-checks || failed="$$failed signoff-checks"; \
	signoff run signoff/baarn_rtt.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) --record || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "make signoff: every check passed"
