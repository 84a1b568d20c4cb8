# Unit tests of the control and top-level RTL

UNIT_C := $(BUILD)/unit
UNIT_C_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_C_SRAM_MODELS := $(UNIT_C_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                      $(UNIT_C_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                      $(UNIT_C_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
UNIT_C_IVERILOG := iverilog -g2012 -DFUNCTIONAL -Irtl
UNIT_C_IVERILOG_TOP := iverilog -g2012 -DFUNCTIONAL -I$(UNIT_C)/tables -Irtl
UNIT_C_TIMEOUT := 600

HELP += "  unit-C                      unit tests of capture, replica, register port and the top" \
        "  unit-C-bad                  show that each of those unit tests fails on a bad input" \
        "  lint-C                      Verilator lint of the whole RTL"

.PHONY: unit-C unit-C-bad lint-C unit-C-tools unit-rtt-replica unit-rtt-capture unit-rtt-reg-port unit-baarn-rtt

unit-C: unit-rtt-replica unit-rtt-capture unit-rtt-reg-port unit-baarn-rtt

unit-C-tools:
	@for tool in iverilog vvp verilator python3; do \
	    command -v $$tool >/dev/null || { echo "unit-C: $$tool not found" >&2; exit 1; }; \
	done
	@test -n "$(PDK_ROOT)" || { echo "unit-C: PDK_ROOT not set" >&2; exit 1; }

# Run a compiled test and require its final PASS line: $(1) image, $(2) log, $(3) test name
define unit_c_run
	set -o pipefail; timeout $(UNIT_C_TIMEOUT) vvp -n $(1) | tee $(2)
	@grep -q '^PASS $(3)$$' $(2) || { echo "unit-C: $(3) did not pass" >&2; exit 1; }
endef

# Expect a compiled test to fail: $(1) image, $(2) log, $(3) test name
define unit_c_run_bad
	@if timeout $(UNIT_C_TIMEOUT) vvp -n $(1) >$(2) 2>&1; then \
	    echo "unit-C: $(3) passed on a bad input" >&2; exit 1; fi
	@grep -q '^FAIL $(3)' $(2) || { echo "unit-C: $(3) failed without a FAIL line" >&2; exit 1; }
	@echo "unit-C: $(3) fails on a bad input, as it should"
endef

# Replica words against the model
unit-rtt-replica: unit-C-tools
	@mkdir -p $(UNIT_C)/rtt_replica
	python3 tests/unit/rtt_replica/vectors.py $(UNIT_C)/rtt_replica
	$(UNIT_C_IVERILOG) -DVECTORS='"$(UNIT_C)/rtt_replica"' -o $(UNIT_C)/rtt_replica/tb.vvp \
	    rtl/rtt_replica.sv tests/unit/rtt_replica/tb_rtt_replica.sv
	$(call unit_c_run,$(UNIT_C)/rtt_replica/tb.vvp,$(UNIT_C)/rtt_replica/run.log,rtt_replica)

# Framing, back-pressure, coarse count, counting by run and the 256-step disarm
unit-rtt-capture: unit-C-tools
	@mkdir -p $(UNIT_C)/rtt_capture
	$(UNIT_C_IVERILOG) -o $(UNIT_C)/rtt_capture/tb.vvp rtl/rtt_capture.sv tests/unit/rtt_capture/tb_rtt_capture.sv
	$(call unit_c_run,$(UNIT_C)/rtt_capture/tb.vvp,$(UNIT_C)/rtt_capture/run.log,rtt_capture)

# Register port across both clocks, with each reset alone mid-access
UNIT_C_REG_PORT_RTL := rtl/rtt_sync.sv rtl/rtt_reset_sync.sv rtl/rtt_reg_port.sv rtl/rtt_regs.sv rtl/rtt_sram_256x64.sv

unit-rtt-reg-port: unit-C-tools
	@mkdir -p $(UNIT_C)/rtt_reg_port
	$(UNIT_C_IVERILOG) -o $(UNIT_C)/rtt_reg_port/tb.vvp $(UNIT_C_REG_PORT_RTL) $(UNIT_C_SRAM_MODELS) \
	    tests/unit/rtt_reg_port/tb_rtt_reg_port.sv
	$(call unit_c_run,$(UNIT_C)/rtt_reg_port/tb.vvp,$(UNIT_C)/rtt_reg_port/run.log,rtt_reg_port)

# One step through the whole engine against the model
# The table header is read from a copy without its include guard, because the
# guard hides the functions from the second module that includes it.
$(UNIT_C)/tables/rtt_tables.svh: rtl/rtt_tables.svh
	@mkdir -p $(@D)
	grep -v -E '^`(ifndef|define) RTT_TABLES_SVH|^`endif' $< >$@

unit-baarn-rtt: unit-C-tools $(UNIT_C)/tables/rtt_tables.svh
	@mkdir -p $(UNIT_C)/baarn_rtt
	python3 tests/unit/baarn_rtt/vectors.py $(UNIT_C)/baarn_rtt
	$(UNIT_C_IVERILOG_TOP) -DVECTORS='"$(UNIT_C)/baarn_rtt"' -s tb_baarn_rtt \
	    -o $(UNIT_C)/baarn_rtt/tb.vvp $$(cat rtl/files.f) tb/sim_cells/sg13g2_slgcp_1.sv \
	    $(UNIT_C_SRAM_MODELS) tests/unit/baarn_rtt/tb_baarn_rtt.sv
	$(call unit_c_run,$(UNIT_C)/baarn_rtt/tb.vvp,$(UNIT_C)/baarn_rtt/run.log,baarn_rtt)

# Each test once more with a wrong expectation or a corrupted vector
unit-C-bad: unit-C-tools $(UNIT_C)/tables/rtt_tables.svh
	@mkdir -p $(UNIT_C)/bad
	python3 tests/unit/rtt_replica/vectors.py $(UNIT_C)/bad/rtt_replica
	sed -i '100s/^./f/' $(UNIT_C)/bad/rtt_replica/words.hex
	$(UNIT_C_IVERILOG) -DVECTORS='"$(UNIT_C)/bad/rtt_replica"' -o $(UNIT_C)/bad/rtt_replica.vvp \
	    rtl/rtt_replica.sv tests/unit/rtt_replica/tb_rtt_replica.sv
	$(call unit_c_run_bad,$(UNIT_C)/bad/rtt_replica.vvp,$(UNIT_C)/bad/rtt_replica.log,rtt_replica)
	$(UNIT_C_IVERILOG) -DBAD_INPUT -o $(UNIT_C)/bad/rtt_capture.vvp rtl/rtt_capture.sv tests/unit/rtt_capture/tb_rtt_capture.sv
	$(call unit_c_run_bad,$(UNIT_C)/bad/rtt_capture.vvp,$(UNIT_C)/bad/rtt_capture.log,rtt_capture)
	$(UNIT_C_IVERILOG) -DBAD_INPUT -o $(UNIT_C)/bad/rtt_reg_port.vvp $(UNIT_C_REG_PORT_RTL) $(UNIT_C_SRAM_MODELS) \
	    tests/unit/rtt_reg_port/tb_rtt_reg_port.sv
	$(call unit_c_run_bad,$(UNIT_C)/bad/rtt_reg_port.vvp,$(UNIT_C)/bad/rtt_reg_port.log,rtt_reg_port)
	python3 tests/unit/baarn_rtt/vectors.py $(UNIT_C)/bad/baarn_rtt
	sed -i '$$s/^./0/' $(UNIT_C)/bad/baarn_rtt/step.hex
	$(UNIT_C_IVERILOG_TOP) -DVECTORS='"$(UNIT_C)/bad/baarn_rtt"' -s tb_baarn_rtt \
	    -o $(UNIT_C)/bad/baarn_rtt.vvp $$(cat rtl/files.f) tb/sim_cells/sg13g2_slgcp_1.sv \
	    $(UNIT_C_SRAM_MODELS) tests/unit/baarn_rtt/tb_baarn_rtt.sv
	$(call unit_c_run_bad,$(UNIT_C)/bad/baarn_rtt.vvp,$(UNIT_C)/bad/baarn_rtt.log,baarn_rtt)

# Lint the RTL as the testbench build reads it
lint-C: unit-C-tools $(UNIT_C)/tables/rtt_tables.svh
	verilator --lint-only -Wall -Wno-fatal -DFUNCTIONAL -I$(UNIT_C)/tables -Irtl --top-module baarn_rtt \
	    $$(cat rtl/files.f) tb/sim_cells/sg13g2_slgcp_1.sv $(UNIT_C_SRAM_MODELS) 2>&1 \
	    | tee $(UNIT_C)/lint.log | grep -v -E 'sg13g2_sram|tests/unit' | grep -E '^%(Warning|Error)' || true
	@! grep -q '^%Error' $(UNIT_C)/lint.log || { echo "lint-C: errors" >&2; exit 1; }
