# Release 1.2: layout, views, checks and sign-off of the clock-gated RTL

LP_FLOW := $(LP)/build/flow
LP_REPORTS := $(LP_FLOW)/reports
LP_DB := $(LP_FLOW)/eco.odb
LP_HANDOFF := $(LP_FLOW)/handoff
LP_ENV := FLOW_OUT=$(LP_FLOW)
LP_SIGNOFF_OUT ?= $(BUILD)/signoff/lp
LP_THREADS ?= 6
LP_FLOW_MAKE := $(MAKE) --no-print-directory -C $(LP_SRC) BUILD=../build THREADS=$(LP_THREADS)

HELP += "  lp-flow                     the 1.2 copy's flow from synthesis to the ECO'd GDS, its views and placed checks" \
        "  lp-handoff                  the 1.2 views, with both modes' Liberty at slow and fast, read back" \
        "  lp-checks                   the project's checks on the 1.2 database" \
        "  lp-power-table              power by part of the clock network from 1.2's sign-off power report" \
        "  lp-compare                  sign-off figures of releases 1.1 and 1.2 side by side, from their sign-off reports" \
        "  lp-power-estimate           power estimate of the 1.2 clock-tree database on the RTL's workload activity" \
        "  power-estimate-tests        show that the power estimate fails on bad inputs" \
        "  power-table-tests           show that the power table fails on bad inputs" \
        "  lp-prepare                  lp-handoff and lp-checks, each running before make stops" \
        "  lp-signoff-run              the whole sign-off run of baarn_rtt_lp and its power table" \
        "  lp-signoff                  lp-prepare, then lp-signoff-run"

.PHONY: lp-flow lp-handoff lp-checks lp-power-table lp-compare lp-power-estimate power-estimate-tests power-table-tests lp-prepare lp-signoff-run lp-signoff

# Flow of the copy, with the stage scripts that lp/ lays over it
lp-flow: lp-copy
	$(LP_FLOW_MAKE) eco final flow

# Shift-mode models beside the functional ones, as for release 1.1
LP_VIEWS := $(addprefix $(LP_HANDOFF)/baarn_rtt,.gds .v .spef .lef _pins.txt) \
            $(foreach corner,$(HANDOFF_CORNERS),$(LP_HANDOFF)/baarn_rtt_$(corner).lib $(LP_HANDOFF)/baarn_rtt_shift_$(corner).lib \
                $(LP_HANDOFF)/baarn_rtt_$(corner).spef) \
            $(foreach mode,$(HANDOFF_MODES),$(LP_HANDOFF)/baarn_rtt_$(mode).sdc)
LP_VIEW_CHECKS := $(addprefix $(LP_REPORTS)/views_,models.txt $(addsuffix .txt,$(HANDOFF_MODES)))

$(LP_HANDOFF)/baarn_rtt_shift_%.lib: $(LP_HANDOFF)/baarn_rtt_%.spef flow/handoff_shift.tcl $(OPENROAD_COMMON) sdc/shift.sdc
	$(LP_ENV) FLOW_CORNERS=$* FLOW_SDC=sdc/shift.sdc $(RUN_STAGE) handoff_shift_$* $(OPENROAD) flow/handoff_shift.tcl

$(LP_REPORTS)/views_models.txt: $(LP_VIEWS) scripts/check_views.tcl rtl/baarn_rtt.sv doc/specification.rst
	$(LP_ENV) HANDOFF_DIR=$(LP_HANDOFF) VIEW_WORK=$(LP_FLOW)/views VIEW_MODELS="baarn_rtt baarn_rtt_shift" \
	    $(RUN_STAGE) views_models $(OPENROAD) scripts/check_views.tcl
	grep '^check_views' $(LP_FLOW)/logs/views_models.log >$@

lp-handoff: lp-flow
	$(LP_FLOW_MAKE) handoff
	$(MAKE) $(LP_VIEWS) $(LP_VIEW_CHECKS)
	$(MAKE) insertion-check $(LP_FLOW)/clock.png

# Every project check of release 1.1, on the 1.2 database, in folders of its own
lp-checks: lp-handoff
	@failed=""; \
	for check in floorplan supply scan_chains fanout; do \
	    $(LP_ENV) CHECK_DB=$(LP_DB) $(OPENROAD) scripts/check_$$check.tcl || failed="$$failed $$check"; \
	done; \
	for mode in func shift; do \
	    $(LP_ENV) CHECK_DB=$(LP_DB) FLOW_SDC=sdc/$$mode.sdc $(OPENROAD) scripts/check_sdc.tcl || failed="$$failed sdc_$$mode"; \
	done; \
	$(LP_FLOW_MAKE) flow-skew-eco flow-stages-eco ../build/flow/reports/sram_paths_eco.txt || failed="$$failed skew_stages"; \
	DFT_OUT=$(LP)/dft/scan_sim scripts/scan_sim.sh $(LP_DB) $(LP_REPORTS)/scan_chains.txt || failed="$$failed scan_sim"; \
	$(LP_FLOW_MAKE) four-state four-state-netlist || failed="$$failed four_state"; \
	$(LP_FLOW_MAKE) replica-bias-check REPLICA_BIAS_SEED=$(REPLICA_BIAS_SEED) || failed="$$failed replica_bias"; \
	$(MAKE) power-table-tests || failed="$$failed power_table_tests"; \
	$(MAKE) lp-power-estimate power-estimate-tests || failed="$$failed power_estimate"; \
	$(MAKE) insertion-tests || failed="$$failed insertion_tests"; \
	if [ -n "$$failed" ]; then echo "lp-checks: failed:$$failed" >&2; exit 1; fi; \
	echo "lp-checks: every check passed"

# Picture of the 1.2 clock network, free-running parts red, gated parts blue
$(LP_FLOW)/clock.png: $(LP_DB) flow/clock_picture.tcl flow/clock_picture.py
	CLOCK_DB=$(LP_DB) CLOCK_SHAPES=$(LP_FLOW)/clock_shapes.txt $(OPENROAD) flow/clock_picture.tcl
	$(PYTHON_EXE) flow/clock_picture.py $(LP_FLOW)/clock_shapes.txt $@

# Power estimate of the 1.2 tree on the workload's activity, before routing
LP_ESTIMATE := $(LP_REPORTS)/power_estimate_cts

lp-power-estimate:
	POWER_SOURCE=$(LP_SRC) scripts/power_estimate.sh $(LP_FLOW)/cts.odb $(LP_ESTIMATE)
	python3 scripts/power_table.py $(LP_ESTIMATE)/netlist.v $(LP_ESTIMATE)/instances.tsv --out $(LP_ESTIMATE).md

power-estimate-tests:
	tests/power/run.sh

# Power table of sign-off's report on the 1.2 netlist
lp-power-table:
	python3 scripts/power_table.py $(LP_FLOW)/eco.v $(LP_SIGNOFF_OUT)/power/instances.tsv --out $(LP_REPORTS)/power_table.md

power-table-tests:
	tests/power_table/run.sh

# Release 1.1's and 1.2's sign-off figures side by side
lp-compare:
	python3 scripts/compare_reports.py "Release 1.1" $(ECO1_SIGNOFF_OUT)/report.json "Release 1.2" $(LP_SIGNOFF_OUT)/report.json \
	    --out $(LP_REPORTS)/compare_1.1.rst

# Views and checks, then sign-off; every part runs before make stops
lp-prepare:
	@failed=""; \
	$(MAKE) lp-handoff || failed="$$failed lp-handoff"; \
	$(MAKE) -k lp-checks || failed="$$failed lp-checks"; \
	if [ -n "$$failed" ]; then echo "make lp-prepare: failed:$$failed" >&2; exit 1; fi; \
	echo "make lp-prepare: every check passed"

lp-signoff-run:
	@failed=""; \
	signoff run signoff/baarn_rtt_lp.toml --out $(LP_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) --record || failed="$$failed signoff"; \
	$(MAKE) lp-power-table || failed="$$failed power_table"; \
	$(MAKE) lp-compare || failed="$$failed compare"; \
	if [ -n "$$failed" ]; then echo "make lp-signoff-run: failed:$$failed" >&2; exit 1; fi; \
	echo "make lp-signoff-run: every check passed"

lp-signoff:
	@failed=""; \
	$(MAKE) lp-prepare || failed="$$failed lp-prepare"; \
	$(MAKE) lp-signoff-run || failed="$$failed lp-signoff-run"; \
	if [ -n "$$failed" ]; then echo "make lp-signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "make lp-signoff: every check passed"
