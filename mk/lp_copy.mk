# Release 1.2: clock-gated RTL on release 1.1.1

LP := $(BUILD)/lp
LP_SRC := $(LP)/src
LP_SYNTH := $(LP)/build/flow/synth.v
LP_REGISTERS := $(LP)/registers
LP_LIST := lp/registers.txt
LP_FILES := $(shell find lp -type f 2>/dev/null | sort)

# The project itself gives release 1.1.1's function, cases, model and netlist
LP_RELEASE_SRC := .
LP_RELEASE_SYNTH := $(FLOW_OUT)/synth.v

LP_MAKE := $(MAKE) --no-print-directory -C $(LP_SRC) BUILD=../build THREADS=$(THREADS)
LP_BENCH := SIM_BENCH=$(CURDIR)/tb/baarn_rtt_tb.sv SIM_CELLS=$(CURDIR)/tb/sim_cells/sg13g2_slgcp_1.sv

HELP += "  lp-copy                     a copy of the project with lp/ laid over it, in $(LP_SRC)" \
        "  lp-sim                      the bench's runs on the 1.2 RTL with the project's cases" \
        "  lp-synth                    synthesis of the 1.2 RTL, netlist in $(LP_SYNTH)" \
        "  lp-registers                register compare of the 1.1.1 and 1.2 netlists, clock gates read as enables" \
        "  lp-registers-tests          show that the register compare fails on bad netlist pairs"

.PHONY: lp-copy lp-sim lp-synth lp-registers lp-registers-tests lp-clean

# Copy of the project's committed files with the low-power files laid over it
$(LP)/src.stamp: FORCE
	@test -n "$(LP_FILES)" || { echo "lp: no files under lp/" >&2; exit 1; }
	@$(STAMP) $@ "" $$(git ls-files) $(LP_FILES)

$(LP_SRC)/design.json: $(LP)/src.stamp
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	git ls-files -z | xargs -0 cp --parents -t $(LP_SRC)
	cd lp && cp --parents $(patsubst lp/%,%,$(LP_FILES)) $(CURDIR)/$(LP_SRC)
	@echo "lp: laid $(words $(LP_FILES)) files of lp/ over $(LP_SRC)"

$(LP)/design.json: $(LP_SRC)/design.json scripts/lp_design.py
	python3 scripts/lp_design.py $(LP_SRC) $(LP_RELEASE_SRC) $@

lp-copy: $(LP)/design.json

# Bench runs on the copy, with the project's own bench and cases
lp-sim: lp-copy
	@diff -rq $(LP_RELEASE_SRC)/tests/cases $(LP_SRC)/tests/cases \
	    || { echo "lp-sim: the copy's cases differ from the project's" >&2; exit 1; }
	$(LP_MAKE) $(LP_BENCH) sim

# Synthesis of the copy, by its own synthesis stage
$(LP_SYNTH): $(LP)/design.json FORCE
	$(LP_MAKE) synth

lp-synth: $(LP_SYNTH)

# Register compare of release 1.1.1 and 1.2, with 1.1.1's netlist from the project's synthesis
lp-registers: $(LP_RELEASE_SYNTH) $(LP_SYNTH)
	@mkdir -p $(LP_REGISTERS)
	LP_OLD_NETLIST=$(LP_RELEASE_SYNTH) LP_NEW_NETLIST=$(LP_SYNTH) LP_LIST=$(LP_LIST) LP_OUT=$(LP_REGISTERS) \
	    yosys -q -l $(LP_REGISTERS).log -c scripts/lp_registers.tcl

# Netlist pairs that the compare must pass or fail
LP_TESTS := tests/lp
LP_TESTS_OUT := $(LP)/registers_tests

define lp_registers_case
	@mkdir -p $(LP_TESTS_OUT)
	@LP_OLD_NETLIST=$(LP_TESTS)/$(1) LP_NEW_NETLIST=$(LP_TESTS)/$(2) LP_LIST=$(LP_TESTS)/$(3) LP_OUT=$(LP_TESTS_OUT)/$(4) \
	    yosys -q -l $(LP_TESTS_OUT)/$(4).log -c scripts/lp_registers.tcl > $(LP_TESTS_OUT)/$(4).out 2>&1; \
	status=$$?; \
	if [ "$(5)" = pass ] && [ $$status -eq 0 ]; then \
	  echo "lp-registers-tests $(4): passed as it should"; \
	elif [ "$(5)" = fail ] && [ $$status -ne 0 ] && grep -q -e '$(6)' $(LP_TESTS_OUT)/$(4).out; then \
	  echo "lp-registers-tests $(4): failed as it should: $$(grep -m1 -e '$(6)' $(LP_TESTS_OUT)/$(4).out)"; \
	else \
	  tail -5 $(LP_TESTS_OUT)/$(4).out; echo "lp-registers-tests $(4): expected to $(5), exit $$status"; exit 1; \
	fi
endef

lp-registers-tests:
	rm -rf $(LP_TESTS_OUT)
	$(call lp_registers_case,old.v,gated.v,empty.txt,gated,pass)
	$(call lp_registers_case,old.v,wrong_enable.v,empty.txt,wrong_enable,fail,differs and is not listed)
	$(call lp_registers_case,old.v,wrong_enable.v,listed.txt,listed,pass)
	$(call lp_registers_case,old.v,added.v,empty.txt,added,fail,added and is not listed)
	$(call lp_registers_case,old.v,gated.v,stale.txt,stale,fail,matches no register)
	$(call lp_registers_case,old.v,missing.v,empty.txt,missing_netlist,fail,missing)

lp-clean:
	rm -rf $(LP)
