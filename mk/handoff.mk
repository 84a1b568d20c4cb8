# Hand-off views

HANDOFF := $(FLOW_OUT)/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/baarn_rtt,.gds .v .spef .lef _pins.txt) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/baarn_rtt_$(corner).lib $(HANDOFF)/baarn_rtt_shift_$(corner).lib \
                     $(HANDOFF)/baarn_rtt_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/baarn_rtt_$(mode).sdc)

VIEW_CHECKS := $(addprefix $(FLOW_OUT)/reports/views_,block.txt $(addsuffix .txt,$(HANDOFF_MODES)))

HELP += "  handoff                     GDS, LEF, both modes' Liberty and SPEF at slow and fast, netlist, SPEF, SDC by mode and pin order of eco.odb, read back" \
        "  handoff-tests               show that the view check fails on bad views" \
        "  flow-skew-eco               clk_core skew on the extracted ECO layout, checked against $(SKEW_LIMIT_NS) ns" \
        "  flow-stages-eco             stage balance on the extracted ECO layout at the slow corner"

.PHONY: handoff handoff-tests flow-skew-eco flow-stages-eco

handoff: $(HANDOFF_VIEWS) $(VIEW_CHECKS)

$(HANDOFF)/baarn_rtt.gds: $(FLOW_OUT)/eco.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/baarn_rtt.v: $(FLOW_OUT)/eco.odb
	@mkdir -p $(HANDOFF)
	cp $(FLOW_OUT)/eco.v $@

# Extraction, abstract and pin order
$(HANDOFF)/baarn_rtt.spef $(HANDOFF)/baarn_rtt_slow.spef $(HANDOFF)/baarn_rtt_fast.spef $(HANDOFF)/baarn_rtt.lef $(HANDOFF)/baarn_rtt_pins.txt &: $(FLOW_OUT)/eco.odb flow/handoff.tcl
	HANDOFF_STEP=layout $(RUN_STAGE) handoff_layout $(OPENROAD) flow/handoff.tcl

# One session for each corner, so that no model mixes two corners' delays
$(HANDOFF)/baarn_rtt_%.lib: $(HANDOFF)/baarn_rtt_%.spef flow/handoff.tcl $(OPENROAD_COMMON) sdc/func.sdc
	HANDOFF_STEP=model FLOW_CORNERS=$* FLOW_SDC=sdc/func.sdc $(RUN_STAGE) handoff_$* $(OPENROAD) flow/handoff.tcl

# Shift-mode models beside the functional ones
$(HANDOFF)/baarn_rtt_shift_%.lib: $(HANDOFF)/baarn_rtt_%.spef flow/handoff_shift.tcl $(OPENROAD_COMMON) sdc/shift.sdc
	FLOW_CORNERS=$* FLOW_SDC=sdc/shift.sdc $(RUN_STAGE) handoff_shift_$* $(OPENROAD) flow/handoff_shift.tcl

$(HANDOFF)/baarn_rtt_%.sdc: $(FLOW_OUT)/eco.odb flow/handoff.tcl $(OPENROAD_COMMON) sdc/%.sdc
	HANDOFF_STEP=sdc FLOW_SDC=sdc/$*.sdc $(RUN_STAGE) handoff_sdc_$* $(OPENROAD) flow/handoff.tcl

# Read the views back as the top level would, each mode in a session of its own
$(FLOW_OUT)/reports/views_block.txt: $(HANDOFF_VIEWS) scripts/check_views.tcl rtl/baarn_rtt.sv doc/specification.rst
	HANDOFF_DIR=$(HANDOFF) VIEW_WORK=$(FLOW_OUT)/views VIEW_MODELS="baarn_rtt baarn_rtt_shift" \
	    $(RUN_STAGE) views_block $(OPENROAD) scripts/check_views.tcl
	grep '^check_views' $(FLOW_OUT)/logs/views_block.log >$@

$(FLOW_OUT)/reports/views_%.txt: $(HANDOFF_VIEWS) scripts/check_views.tcl
	HANDOFF_DIR=$(HANDOFF) VIEW_WORK=$(FLOW_OUT)/views VIEW_MODE=$* $(RUN_STAGE) views_$* $(OPENROAD) scripts/check_views.tcl
	grep '^check_views' $(FLOW_OUT)/logs/views_$*.log >$@

handoff-tests: $(HANDOFF_VIEWS)
	FLOW_OUT=$(FLOW_OUT) THREADS=$(THREADS) tests/handoff/run.sh

# Skew on the extracted ECO layout
$(FLOW_OUT)/reports/clock_skew_eco_extracted.txt: $(FLOW_OUT)/eco.odb $(HANDOFF)/baarn_rtt.spef scripts/clock_skew.tcl $(OPENROAD_COMMON)
	CHECK_DB=$< SPEF=$(HANDOFF)/baarn_rtt.spef SKEW_REPORT=$@ $(OPENROAD) scripts/clock_skew.tcl

flow-skew-eco: $(FLOW_OUT)/reports/clock_skew_eco_extracted.txt
	python3 scripts/check_clock_skew.py $< $(SKEW_LIMIT_NS)

# Stage balance on the extracted ECO layout
$(FLOW_OUT)/reports/stage_arrivals_eco.txt: $(FLOW_OUT)/eco.odb $(HANDOFF)/baarn_rtt.spef scripts/stage_arrivals.tcl $(OPENROAD_COMMON) sdc/func.sdc
	CHECK_DB=$< SPEF=$(HANDOFF)/baarn_rtt.spef FLOW_SDC=sdc/func.sdc FLOW_CORNERS=slow STAGE_REPORT=$@ $(OPENROAD) scripts/stage_arrivals.tcl

flow-stages-eco: $(FLOW_OUT)/reports/stage_arrivals_eco.txt
	python3 scripts/check_stages.py $<

# SRAM read-data loads and slack on the extracted ECO layout
$(FLOW_OUT)/reports/sram_paths_eco.txt: $(FLOW_OUT)/eco.odb $(HANDOFF)/baarn_rtt.spef scripts/sram_paths.tcl $(OPENROAD_COMMON) sdc/func.sdc
	CHECK_DB=$< SPEF=$(HANDOFF)/baarn_rtt.spef FLOW_SDC=sdc/func.sdc FLOW_CORNERS=slow SRAM_REPORT=$@ $(OPENROAD) scripts/sram_paths.tcl
