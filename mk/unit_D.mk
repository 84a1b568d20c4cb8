# Unit tests and synthesis checks of the datapath RTL

UNIT_D := $(BUILD)/unit
UNIT_D_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_D_SRAM_MODELS := $(UNIT_D_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                      $(UNIT_D_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
UNIT_D_GATE := rtl/rtt_clock_gate.sv tb/sim_cells/sg13g2_slgcp_1.sv
UNIT_D_GEN := python3 tests/unit/datapath/gen_vectors.py
UNIT_D_RUN := tests/unit/datapath/run_unit.sh
UNIT_D_SYNTH := tests/unit/datapath/synth_module.sh
UNIT_D_LANES := 8 6 12

HELP += "  unit-D                      unit tests of derotator, lane, peak, timestamp and correlator" \
        "  unit-D-bad                  show that the datapath unit checks fail on a bad input" \
        "  synth-D                     quick synthesis and timing of each datapath module"

.PHONY: unit-D unit-D-bad synth-D unit-rtt-derotator unit-rtt-lane unit-rtt-peak unit-rtt-timestamp \
        unit-rtt-correlator

unit-D: unit-rtt-derotator unit-rtt-lane unit-rtt-peak unit-rtt-timestamp unit-rtt-correlator

# Derotator samples, including the saturation case
unit-rtt-derotator:
	$(UNIT_D_GEN) derotator $(UNIT_D)/rtt_derotator
	$(UNIT_D_RUN) $(UNIT_D)/rtt_derotator tb_rtt_derotator -- \
	    tests/unit/rtt_derotator/tb_rtt_derotator.sv rtl/rtt_derotator.sv

# One lane's accumulate and magnitude, and its clock stopping when idle
unit-rtt-lane:
	$(UNIT_D_GEN) lane $(UNIT_D)/rtt_lane
	$(UNIT_D_RUN) $(UNIT_D)/rtt_lane tb_rtt_lane -- \
	    tests/unit/rtt_lane/tb_rtt_lane.sv rtl/rtt_lane.sv $(UNIT_D_GATE)

# Peak, fit and divider on magnitude vectors at each lane count
unit-rtt-peak:
	for lanes in $(UNIT_D_LANES); do \
	    $(UNIT_D_GEN) peak $(UNIT_D)/rtt_peak_$$lanes --lanes $$lanes && \
	    $(UNIT_D_RUN) $(UNIT_D)/rtt_peak_$$lanes tb_rtt_peak LANES=$$lanes -- \
	        tests/unit/rtt_peak/tb_rtt_peak.sv rtl/rtt_peak.sv || exit 1; \
	done

# Rounding with the four tie codes and both signs of the sum
unit-rtt-timestamp:
	$(UNIT_D_GEN) timestamp $(UNIT_D)/rtt_timestamp
	$(UNIT_D_RUN) $(UNIT_D)/rtt_timestamp tb_rtt_timestamp -- \
	    tests/unit/rtt_timestamp/tb_rtt_timestamp.sv rtl/rtt_timestamp.sv

# Correlator with derotator and bank models, three steps back to back at each lane count
unit-rtt-correlator:
	for lanes in $(UNIT_D_LANES); do \
	    $(UNIT_D_GEN) correlator $(UNIT_D)/rtt_correlator_$$lanes --lanes $$lanes && \
	    $(UNIT_D_RUN) $(UNIT_D)/rtt_correlator_$$lanes tb_rtt_correlator LANES=$$lanes -- \
	        tests/unit/rtt_correlator/tb_rtt_correlator.sv rtl/rtt_correlator.sv rtl/rtt_lane.sv \
	        rtl/rtt_derotator.sv $(UNIT_D_GATE) $(UNIT_D_SRAM_MODELS) || exit 1; \
	done

# Bad vectors, a missing count file and a missing RTL file must each fail
unit-D-bad:
	tests/unit/datapath/check_bad.sh $(UNIT_D)/bad_D

# Map each module to the slow corner; the bank data arrive after the macro access time
synth-D:
	$(UNIT_D_SYNTH) $(UNIT_D)/synth_D rtt_derotator -- rtl/rtt_derotator.sv
	$(UNIT_D_SYNTH) $(UNIT_D)/synth_D rtt_lane -- rtl/rtt_lane.sv rtl/rtt_clock_gate.sv
	$(UNIT_D_SYNTH) $(UNIT_D)/synth_D rtt_peak in:mag=1.5 -- rtl/rtt_peak.sv
	$(UNIT_D_SYNTH) $(UNIT_D)/synth_D rtt_timestamp out:res_*=0.0 -- rtl/rtt_timestamp.sv
	$(UNIT_D_SYNTH) $(UNIT_D)/synth_D rtt_correlator in:cap_rdata*=6.6 in:rep_rdata*=6.6 out:cap_*=0.0 \
	    out:rep_*=0.0 -- rtl/rtt_correlator.sv rtl/rtt_lane.sv rtl/rtt_clock_gate.sv
