# Physical flow

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_OUT := $(BUILD)/flow
CLOCK_PERIOD_PS := 8510
ABC_SCRIPT := flow/abc.script
STAGE_TIMEOUT ?= 4h
SKEW_LIMIT_NS := 0.6
RTL_LIST ?=
LANES ?=

export PLATFORM_DIR SRAM_DIR FLOW_OUT CLOCK_PERIOD_PS ABC_SCRIPT RTL_LIST LANES THREADS

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
PYTHON_EXE ?= python3
RUN_STAGE := scripts/run_stage.sh $(STAGE_TIMEOUT)
STAMP := scripts/stamp.sh

# RTL from design.json, or from a file list given on the command line
ifeq ($(RTL_LIST),)
RTL_SOURCES := design.json $(shell python3 -c 'import json, glob; d = json.load(open("design.json")); print(" ".join(d["files"] + sorted(f for i in d["inc"] for f in glob.glob(i + "/*.svh"))))' 2>/dev/null)
else
RTL_SOURCES := $(RTL_LIST) $(shell cat $(RTL_LIST) 2>/dev/null)
endif

SDC_SOURCES := sdc/baarn_rtt.sdc sdc/flow.sdc
OPENROAD_COMMON := flow/setup.tcl $(SDC_SOURCES)

HELP += "  synth floorplan pdn place   run the flow up to that stage (THREADS=$(THREADS))" \
        "  flow                        the flow to placement with its reports, checks and picture" \
        "  flow-reports                placed timing at the slow and fast corners" \
        "  flow-checks                 floorplan, supply, scan chain, fanout and constraint checks" \
        "  flow-stages                 stage balance of pipeline stages s1 to s11 at the slow corner" \
        "  flow-picture                layout picture of the placed design" \
        "  flow-tests                  show that each flow check fails on a bad input" \
        "  signoff-early               signoff --early on the placed database" \
        "  flow-clean                  remove build/flow"

.PHONY: synth floorplan pdn place flow flow-reports flow-checks flow-stages flow-picture flow-tests signoff-early flow-clean FORCE
FORCE:

synth: $(FLOW_OUT)/synth.v $(FLOW_OUT)/reports/synth_cells.txt
floorplan: $(FLOW_OUT)/floorplan.odb
pdn: $(FLOW_OUT)/pdn.odb
place: $(FLOW_OUT)/place.odb

# Synthesis
$(FLOW_OUT)/synth.stamp: FORCE
	@$(STAMP) $@ "$(LANES) $(CLOCK_PERIOD_PS)" flow/synth.tcl $(ABC_SCRIPT) $(RTL_SOURCES)

$(FLOW_OUT)/synth.v: $(FLOW_OUT)/synth.stamp
	@mkdir -p $(FLOW_OUT)/reports
	$(RUN_STAGE) synth yosys -c flow/synth.tcl

$(FLOW_OUT)/reports/synth_cells.txt: $(FLOW_OUT)/synth.v scripts/count_cells.py
	python3 scripts/count_cells.py $< $@

# Floorplan, power grid and placement
$(FLOW_OUT)/floorplan.stamp: FORCE | $(FLOW_OUT)/synth.v
	@$(STAMP) $@ "" flow/floorplan.tcl flow/pins.tcl flow/pins_1.1.txt $(OPENROAD_COMMON) $(FLOW_OUT)/synth.v

$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/floorplan.stamp
	$(RUN_STAGE) floorplan $(OPENROAD) flow/floorplan.tcl
	CHECK_DB=$@ $(OPENROAD) scripts/check_floorplan.tcl

$(FLOW_OUT)/pdn.stamp: FORCE | $(FLOW_OUT)/floorplan.odb
	@$(STAMP) $@ "" flow/pdn.tcl $(OPENROAD_COMMON) $(FLOW_OUT)/floorplan.odb

$(FLOW_OUT)/pdn.odb: $(FLOW_OUT)/pdn.stamp
	$(RUN_STAGE) pdn $(OPENROAD) flow/pdn.tcl
	CHECK_DB=$@ $(OPENROAD) scripts/check_supply.tcl

$(FLOW_OUT)/place.stamp: FORCE | $(FLOW_OUT)/pdn.odb $(FLOW_OUT)/reports/synth_cells.txt
	@$(STAMP) $@ "$(THREADS)" flow/place.tcl flow/pins.tcl flow/pins_1.1.txt flow/scan_chains.tcl $(OPENROAD_COMMON) $(FLOW_OUT)/pdn.odb

$(FLOW_OUT)/place.odb: $(FLOW_OUT)/place.stamp
	$(RUN_STAGE) place $(OPENROAD) flow/place.tcl

# Placed timing in the flow's own constraints and in each sign-off mode
REPORT_MODES := flow func shift
REPORTS := $(foreach mode,$(REPORT_MODES),$(FLOW_OUT)/reports/$(mode)/place_summary.txt)

$(FLOW_OUT)/reports.stamp: FORCE | $(FLOW_OUT)/place.odb
	@$(STAMP) $@ "" flow/report.tcl scripts/check_constrained.tcl $(OPENROAD_COMMON) sdc/func.sdc sdc/shift.sdc $(FLOW_OUT)/place.odb

$(FLOW_OUT)/reports/%/place_summary.txt: $(FLOW_OUT)/reports.stamp
	REPORT_MODE=$* FLOW_SDC=sdc/$*.sdc $(RUN_STAGE) report_$* $(OPENROAD) flow/report.tcl

flow-reports: $(REPORTS)

# Checks on the placed database
PLACED_DB := $(FLOW_OUT)/place.odb
STAGE_REPORT := $(FLOW_OUT)/reports/stage_arrivals.txt

$(STAGE_REPORT): $(FLOW_OUT)/reports.stamp scripts/stage_arrivals.tcl scripts/check_constrained.tcl
	CHECK_DB=$(PLACED_DB) FLOW_SDC=sdc/func.sdc STAGE_REPORT=$@ $(OPENROAD) scripts/stage_arrivals.tcl

flow-checks: flow-reports
	CHECK_DB=$(PLACED_DB) $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DB=$(PLACED_DB) $(OPENROAD) scripts/check_supply.tcl
	CHECK_DB=$(PLACED_DB) $(OPENROAD) scripts/check_scan_chains.tcl
	CHECK_DB=$(PLACED_DB) $(OPENROAD) scripts/check_fanout.tcl

# SRAM read-data loads and slack on the placed design
SRAM_REPORT := $(FLOW_OUT)/reports/sram_paths_place.txt

$(SRAM_REPORT): $(FLOW_OUT)/reports.stamp scripts/sram_paths.tcl
	CHECK_DB=$(PLACED_DB) FLOW_SDC=sdc/func.sdc FLOW_CORNERS=slow SRAM_REPORT=$@ $(OPENROAD) scripts/sram_paths.tcl

flow: flow-checks flow-picture $(STAGE_REPORT) $(SRAM_REPORT)

flow-stages: $(STAGE_REPORT)
	python3 scripts/check_stages.py $(STAGE_REPORT)

flow-picture: $(FLOW_OUT)/place.png

$(FLOW_OUT)/place.png: $(FLOW_OUT)/place.odb flow/picture.tcl flow/picture.py
	$(OPENROAD) flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py $(FLOW_OUT)/place_shapes.txt $@

flow-tests: $(FLOW_OUT)/place.odb
	FLOW_OUT=$(FLOW_OUT) THREADS=$(THREADS) tests/flow/run.sh

signoff-early: $(FLOW_OUT)/place.odb
	signoff run signoff/baarn_rtt.toml --early $(FLOW_OUT)/place.odb --out $(BUILD)/signoff/early -j $(THREADS)

flow-clean:
	rm -rf $(FLOW_OUT)/*.odb $(FLOW_OUT)/*.stamp $(FLOW_OUT)/*.v $(FLOW_OUT)/*.png $(FLOW_OUT)/*.def $(FLOW_OUT)/place_shapes.txt $(FLOW_OUT)/abc.constr $(FLOW_OUT)/reports $(FLOW_OUT)/logs $(FLOW_OUT)/tests
