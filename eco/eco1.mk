# ECO 1: replica table on release 1.0
#
# Make does not read this file: release 1.1's function is in the RTL, model
# and cases, and release 1.1.1 is laid out from them. The file ran as
# mk/signoff_eco1.mk at commit 143e819, where make eco1-signoff builds the
# ECO with eco/replica_table.patch and the flow/eco1_*.tcl stages.

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCH := eco/replica_table.patch
ECO1_SYNTH := $(ECO1)/build/flow/synth.v
ECO1_CONE := $(ECO1)/cone
ECO1_FLOW := $(ECO1)/flow
ECO1_REPORTS := $(ECO1_FLOW)/reports
ECO1_START := $(FLOW_OUT)/eco.odb
ECO1_DB := $(ECO1_FLOW)/eco1.odb
ECO1_HANDOFF := $(ECO1_FLOW)/handoff
ECO1_SIGNOFF_OUT ?= $(BUILD)/signoff/eco1
REPLICA_BIAS_SEED ?= 1

# The patched copy runs its own make, with its build folder beside it
ECO1_MAKE := $(MAKE) --no-print-directory -C $(ECO1_SRC) BUILD=../build THREADS=$(THREADS)
ECO1_ENV := FLOW_OUT=$(ECO1_FLOW)

HELP += "  eco1-copy                   the project with eco/ applied, in $(ECO1_SRC)" \
        "  eco1-function               the copy's model, cases and bias checks, and signoff --only lock,design,bench of baarn_rtt_eco1" \
        "  eco1                        the replica table ECO on release 1.0's database, its GDS and pictures" \
        "  eco1-handoff                the 1.1 views (both modes' Liberty at slow and fast), read back" \
        "  eco1-checks                 the project's checks on the ECO database" \
        "  eco1-signoff                eco1, its views and checks, and the whole sign-off run of baarn_rtt_eco1"

.PHONY: eco1-copy eco1-function eco1-model eco1 eco1-handoff eco1-checks eco1-signoff eco1-clean

# Patched copy
$(ECO1)/src.stamp: FORCE
	@test -f $(ECO1_PATCH) || { echo "eco1: $(ECO1_PATCH) is missing" >&2; exit 1; }
	@$(STAMP) $@ "" $(ECO1_PATCH) $$(git ls-files)

$(ECO1_SRC)/design.json: $(ECO1)/src.stamp
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	git ls-files -z | xargs -0 cp --parents -t $(ECO1_SRC)
	patch -d $(ECO1_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(ECO1_PATCH) \
	    || { rm -rf $(ECO1_SRC); echo "eco1: $(ECO1_PATCH) does not apply" >&2; exit 1; }

$(ECO1)/design.json: $(ECO1_SRC)/design.json scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO1_SRC) $@

eco1-copy: $(ECO1)/design.json

# Model, cases and replica bias of the copy
eco1-model: eco1-copy
	$(ECO1_MAKE) model-test cases-check
	$(ECO1_MAKE) replica-bias-check REPLICA_BIAS_SEED=$(REPLICA_BIAS_SEED)
	$(MAKE) replica-bias-tests

eco1-function: eco1-model
	signoff run signoff/baarn_rtt_eco1.toml --only lock,design,bench --out $(BUILD)/signoff/eco1_function -j $(THREADS)

# Patched synthesis, by the copy's own synthesis stage
$(ECO1_SYNTH): $(ECO1)/design.json FORCE
	$(ECO1_MAKE) synth

# Registers whose next state changes, and their new cone
$(ECO1_CONE)/cone.stamp: FORCE | $(FLOW_OUT)/synth.v $(ECO1_SYNTH)
	@$(STAMP) $@ "" scripts/eco_registers.tcl $(FLOW_OUT)/synth.v $(ECO1_SYNTH)

$(ECO1_CONE)/registers.txt $(ECO1_CONE)/cone.json &: $(ECO1_CONE)/cone.stamp
	$(ECO1_ENV) ECO_OLD_NETLIST=$(FLOW_OUT)/synth.v ECO_NEW_NETLIST=$(ECO1_SYNTH) ECO_OUT=$(ECO1_CONE) \
	    $(RUN_STAGE) eco1_registers yosys -c scripts/eco_registers.tcl

# Cone replacement, placement and incremental route on release 1.0's database
$(ECO1_FLOW)/eco1_cone.stamp: FORCE | $(ECO1_START) $(ECO1_CONE)/registers.txt
	@$(STAMP) $@ "$(THREADS)" flow/eco1_cone.tcl $(OPENROAD_COMMON) $(ECO1_START) $(ECO1_CONE)/registers.txt $(ECO1_CONE)/cone.json

$(ECO1_FLOW)/eco1_cone.odb: $(ECO1_FLOW)/eco1_cone.stamp
	$(ECO1_ENV) ECO_START_DB=$(ECO1_START) ECO_CONE_DIR=$(ECO1_CONE) $(RUN_STAGE) eco1_cone $(OPENROAD) flow/eco1_cone.tcl

# Extraction of the rerouted layout
$(ECO1_FLOW)/cone_spef/slow.spef: $(ECO1_FLOW)/eco1_cone.odb flow/eco1_extract.tcl
	$(ECO1_ENV) ECO_DB=$< ECO_SPEF_DIR=$(@D) $(RUN_STAGE) eco1_extract $(OPENROAD) flow/eco1_extract.tcl

# Timing repair of every endpoint, fill and the ECO database
$(ECO1_DB): $(ECO1_FLOW)/eco1_cone.odb $(ECO1_FLOW)/cone_spef/slow.spef flow/eco1_repair.tcl
	$(ECO1_ENV) ECO_START_DB=$(ECO1_START) ECO_SPEF_DIR=$(ECO1_FLOW)/cone_spef $(RUN_STAGE) eco1_repair $(OPENROAD) flow/eco1_repair.tcl

# Timing of the ECO database on its own extraction, in each mode
$(ECO1_FLOW)/eco1_spef/slow.spef: $(ECO1_DB) flow/eco1_extract.tcl
	$(ECO1_ENV) ECO_DB=$< ECO_SPEF_DIR=$(@D) $(RUN_STAGE) eco1_extract_final $(OPENROAD) flow/eco1_extract.tcl

$(ECO1_REPORTS)/eco1_timing_%.txt: $(ECO1_FLOW)/eco1_spef/slow.spef flow/eco1_timing.tcl $(OPENROAD_COMMON) sdc/%.sdc
	$(ECO1_ENV) ECO_DB=$(ECO1_DB) ECO_SPEF_DIR=$(ECO1_FLOW)/eco1_spef FLOW_SDC=sdc/$*.sdc \
	    $(RUN_STAGE) eco1_timing_$* $(OPENROAD) flow/eco1_timing.tcl

# The release 1.0 check and view scripts read eco.odb, eco.def and eco.v in FLOW_OUT
$(ECO1_FLOW)/eco.odb: $(ECO1_DB)
	ln -sfn eco1.odb $@
	ln -sfn eco1.def $(ECO1_FLOW)/eco.def
	ln -sfn eco1.v $(ECO1_FLOW)/eco.v

$(ECO1_FLOW)/eco1.gds: $(ECO1_DB) flow/stream.py
	$(ECO1_ENV) DESIGN_DEF=$(ECO1_FLOW)/eco1.def DESIGN_GDS=$@ $(RUN_STAGE) stream_eco1 klayout -zz -r flow/stream.py

$(ECO1_FLOW)/eco1.png: $(ECO1_FLOW)/eco1.gds flow/layout_picture.py
	$(ECO1_ENV) $(RUN_STAGE) picture_eco1 klayout -zz -rd gds=$< -rd png=$@ -r flow/layout_picture.py

$(ECO1_FLOW)/eco1_region.png: $(ECO1_FLOW)/eco1.gds $(ECO1_DB) flow/region_picture.py
	$(ECO1_ENV) $(RUN_STAGE) picture_eco1_region klayout -zz -rd gds=$< -rd def=$(ECO1_FLOW)/eco1.def -rd prefix=eco1_ \
	    -rd png=$@ -r flow/region_picture.py

eco1: $(ECO1_FLOW)/eco.odb $(ECO1_FLOW)/eco1.gds $(ECO1_FLOW)/eco1.png $(ECO1_FLOW)/eco1_region.png \
      $(ECO1_REPORTS)/eco1_timing_func.txt $(ECO1_REPORTS)/eco1_timing_shift.txt

# Hand-off views of 1.1, with shift-mode models beside the functional ones
ECO1_VIEWS := $(addprefix $(ECO1_HANDOFF)/baarn_rtt,.gds .v .spef .lef _pins.txt) \
              $(foreach corner,$(HANDOFF_CORNERS),$(ECO1_HANDOFF)/baarn_rtt_$(corner).lib $(ECO1_HANDOFF)/baarn_rtt_shift_$(corner).lib \
                  $(ECO1_HANDOFF)/baarn_rtt_$(corner).spef) \
              $(foreach mode,$(HANDOFF_MODES),$(ECO1_HANDOFF)/baarn_rtt_$(mode).sdc)
ECO1_VIEW_CHECKS := $(addprefix $(ECO1_REPORTS)/views_,block.txt $(addsuffix .txt,$(HANDOFF_MODES)))

$(ECO1_HANDOFF)/baarn_rtt.gds: $(ECO1_FLOW)/eco1.gds
	@mkdir -p $(ECO1_HANDOFF)
	cp $< $@

$(ECO1_HANDOFF)/baarn_rtt.v: $(ECO1_FLOW)/eco.odb
	@mkdir -p $(ECO1_HANDOFF)
	cp $(ECO1_FLOW)/eco1.v $@

$(ECO1_HANDOFF)/baarn_rtt.spef $(ECO1_HANDOFF)/baarn_rtt_slow.spef $(ECO1_HANDOFF)/baarn_rtt_fast.spef $(ECO1_HANDOFF)/baarn_rtt.lef $(ECO1_HANDOFF)/baarn_rtt_pins.txt &: $(ECO1_FLOW)/eco.odb flow/handoff.tcl
	$(ECO1_ENV) HANDOFF_STEP=layout $(RUN_STAGE) handoff_layout $(OPENROAD) flow/handoff.tcl

$(ECO1_HANDOFF)/baarn_rtt_%.lib: $(ECO1_HANDOFF)/baarn_rtt_%.spef flow/handoff.tcl $(OPENROAD_COMMON) sdc/func.sdc
	$(ECO1_ENV) HANDOFF_STEP=model FLOW_CORNERS=$* FLOW_SDC=sdc/func.sdc $(RUN_STAGE) handoff_$* $(OPENROAD) flow/handoff.tcl

$(ECO1_HANDOFF)/baarn_rtt_shift_%.lib: $(ECO1_HANDOFF)/baarn_rtt_%.spef flow/handoff_shift.tcl $(OPENROAD_COMMON) sdc/shift.sdc
	$(ECO1_ENV) FLOW_CORNERS=$* FLOW_SDC=sdc/shift.sdc $(RUN_STAGE) handoff_shift_$* $(OPENROAD) flow/handoff_shift.tcl

$(ECO1_HANDOFF)/baarn_rtt_%.sdc: $(ECO1_FLOW)/eco.odb flow/handoff.tcl $(OPENROAD_COMMON) sdc/%.sdc
	$(ECO1_ENV) HANDOFF_STEP=sdc FLOW_SDC=sdc/$*.sdc $(RUN_STAGE) handoff_sdc_$* $(OPENROAD) flow/handoff.tcl

$(ECO1_REPORTS)/views_block.txt: $(ECO1_VIEWS) scripts/check_views.tcl rtl/baarn_rtt.sv doc/specification.rst
	$(ECO1_ENV) HANDOFF_DIR=$(ECO1_HANDOFF) VIEW_WORK=$(ECO1_FLOW)/views VIEW_MODELS="baarn_rtt baarn_rtt_shift" \
	    $(RUN_STAGE) views_block $(OPENROAD) scripts/check_views.tcl
	grep '^check_views' $(ECO1_FLOW)/logs/views_block.log >$@

$(ECO1_REPORTS)/views_%.txt: $(ECO1_VIEWS) scripts/check_views.tcl
	$(ECO1_ENV) HANDOFF_DIR=$(ECO1_HANDOFF) VIEW_WORK=$(ECO1_FLOW)/views VIEW_MODE=$* $(RUN_STAGE) views_$* $(OPENROAD) scripts/check_views.tcl
	grep '^check_views' $(ECO1_FLOW)/logs/views_$*.log >$@

eco1-handoff: $(ECO1_VIEWS) $(ECO1_VIEW_CHECKS)

# Skew, stage balance and SRAM read paths on the extracted ECO layout
$(ECO1_REPORTS)/clock_skew_eco_extracted.txt: $(ECO1_FLOW)/eco.odb $(ECO1_HANDOFF)/baarn_rtt.spef scripts/clock_skew.tcl $(OPENROAD_COMMON)
	$(ECO1_ENV) CHECK_DB=$< SPEF=$(ECO1_HANDOFF)/baarn_rtt.spef SKEW_REPORT=$@ $(OPENROAD) scripts/clock_skew.tcl

$(ECO1_REPORTS)/stage_arrivals_eco.txt: $(ECO1_FLOW)/eco.odb $(ECO1_HANDOFF)/baarn_rtt.spef scripts/stage_arrivals.tcl $(OPENROAD_COMMON) sdc/func.sdc
	$(ECO1_ENV) CHECK_DB=$< SPEF=$(ECO1_HANDOFF)/baarn_rtt.spef FLOW_SDC=sdc/func.sdc FLOW_CORNERS=slow STAGE_REPORT=$@ \
	    $(OPENROAD) scripts/stage_arrivals.tcl

$(ECO1_REPORTS)/sram_paths_eco.txt: $(ECO1_FLOW)/eco.odb $(ECO1_HANDOFF)/baarn_rtt.spef scripts/sram_paths.tcl $(OPENROAD_COMMON) sdc/func.sdc
	$(ECO1_ENV) CHECK_DB=$< SPEF=$(ECO1_HANDOFF)/baarn_rtt.spef FLOW_SDC=sdc/func.sdc FLOW_CORNERS=slow SRAM_REPORT=$@ \
	    $(OPENROAD) scripts/sram_paths.tcl

# Every project check of release 1.0, on the ECO database, in folders of its own
eco1-checks: eco1 eco1-handoff $(ECO1_REPORTS)/clock_skew_eco_extracted.txt $(ECO1_REPORTS)/stage_arrivals_eco.txt \
             $(ECO1_REPORTS)/sram_paths_eco.txt
	@failed=""; \
	for check in floorplan supply scan_chains fanout; do \
	    $(ECO1_ENV) CHECK_DB=$(ECO1_DB) $(OPENROAD) scripts/check_$$check.tcl || failed="$$failed $$check"; \
	done; \
	for mode in func shift; do \
	    $(ECO1_ENV) CHECK_DB=$(ECO1_DB) FLOW_SDC=sdc/$$mode.sdc $(OPENROAD) scripts/check_sdc.tcl || failed="$$failed sdc_$$mode"; \
	done; \
	python3 scripts/check_clock_skew.py $(ECO1_REPORTS)/clock_skew_eco_extracted.txt $(SKEW_LIMIT_NS) || failed="$$failed skew"; \
	python3 scripts/check_stages.py $(ECO1_REPORTS)/stage_arrivals_eco.txt || failed="$$failed stages"; \
	DFT_OUT=$(ECO1)/dft/scan_sim scripts/scan_sim.sh $(ECO1_DB) $(FLOW_OUT)/reports/scan_chains.txt || failed="$$failed scan_sim"; \
	$(ECO1_MAKE) four-state four-state-netlist || failed="$$failed four_state"; \
	$(ECO1_MAKE) replica-bias-check REPLICA_BIAS_SEED=$(REPLICA_BIAS_SEED) || failed="$$failed replica_bias"; \
	$(MAKE) replica-bias-tests || failed="$$failed replica_bias_tests"; \
	if [ -n "$$failed" ]; then echo "eco1-checks: failed:$$failed" >&2; exit 1; fi; \
	echo "eco1-checks: every check passed"

# The ECO, its views and checks, then sign-off; every part runs before make stops
eco1-signoff:
	@failed=""; \
	$(MAKE) eco1 eco1-handoff || failed="$$failed eco1"; \
	$(MAKE) -k eco1-checks || failed="$$failed eco1-checks"; \
	signoff run signoff/baarn_rtt_eco1.toml --out $(ECO1_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) --record || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make eco1-signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "make eco1-signoff: every check passed"

eco1-clean:
	rm -rf $(ECO1)
