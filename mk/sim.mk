# RTL simulation

BUILD ?= build
THREADS ?= 4
SIM_OUT := $(BUILD)/sim
SIM_BIN := $(SIM_OUT)/obj/Vbaarn_rtt_tb
SIM_PERIOD_NS := 8.51
SIM_TIMEOUT := 300
SIM_RUNS := workload burst resets_core resets_reg regs framing corners wrap rearm_capture rearm_result rearm_wrap
SIM_BENCH := tb/baarn_rtt_tb.sv
SIM_CELLS := tb/sim_cells/sg13g2_slgcp_1.sv
SIM_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_SRAM := $(SIM_SRAM_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
            $(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
            $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_RTL = $(shell cat rtl/files.f 2>/dev/null)

HELP += "  sim                         build the testbench and run every run ($(SIM_RUNS))" \
        "  sim-RUN                     one run, log in $(SIM_OUT)/RUN.log" \
        "  sim-tests                   show that the testbench fails on bad case files" \
        "  sim-clean                   remove $(SIM_OUT)"

.PHONY: sim sim-build sim-tests sim-clean $(addprefix sim-,$(SIM_RUNS))

sim-build: $(SIM_BIN)

# Build the bench with the SRAM kit models and the clock gate model
$(SIM_BIN): $(wildcard rtl/files.f) $(SIM_RTL) $(wildcard rtl/*.svh) $(SIM_BENCH) $(SIM_CELLS) mk/sim.mk
	@test -f rtl/files.f || { echo "sim: rtl/files.f is missing"; exit 1; }
	@test -n "$(PDK_ROOT)" || { echo "sim: PDK_ROOT is not set"; exit 1; }
	@for file in $(SIM_SRAM); do test -f $$file || { echo "sim: missing SRAM model $$file"; exit 1; }; done
	@command -v verilator >/dev/null || { echo "sim: verilator not found"; exit 1; }
	@mkdir -p $(SIM_OUT)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -Irtl \
	  --top-module baarn_rtt_tb -Mdir $(SIM_OUT)/obj -o Vbaarn_rtt_tb -j $(THREADS) \
	  $(SIM_SRAM) $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_OUT)/build.log 2>&1 \
	  || { tail -30 $(SIM_OUT)/build.log; echo "sim: the build failed, see $(SIM_OUT)/build.log"; exit 1; }

# Run one test; pass only on a last line of BENCH PASS with no BENCH FAIL or error
define sim_run
	@mkdir -p $(SIM_OUT)
	@start=$$(date +%s.%N); \
	timeout $(SIM_TIMEOUT) $(SIM_BIN) +test=$(1) $(2) +period_ns=$(SIM_PERIOD_NS) > $(SIM_OUT)/$(3).log 2>&1; \
	status=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.2f", end - start }'); \
	echo "$$seconds" > $(SIM_OUT)/$(3).seconds; \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$$' $(SIM_OUT)/$(3).log | tail -1); \
	grep '^FIGURE ' $(SIM_OUT)/$(3).log | sed 's/^/  /'; \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(SIM_OUT)/$(3).log; then \
	  printf 'sim %-12s PASS  %6.2f s\n' $(3) $$seconds; \
	else \
	  grep -m1 -B1 'BENCH FAIL' $(SIM_OUT)/$(3).log; grep -m3 '%Error' $(SIM_OUT)/$(3).log; \
	  printf 'sim %-12s FAIL  %6.2f s (exit %s), see %s\n' $(3) $$seconds $$status $(SIM_OUT)/$(3).log; exit 1; \
	fi
endef

$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_BIN)
	$(call sim_run,$*,,$*)

# Every run, then the bench entry for design.json with the measured time
sim: $(SIM_BIN)
	@failed=0; for run in $(SIM_RUNS); do $(MAKE) --no-print-directory sim-$$run || failed=1; done; \
	total=$$(cat $(addprefix $(SIM_OUT)/,$(addsuffix .seconds,$(SIM_RUNS))) | awk '{ sum += $$1 } END { printf "%.2f", sum }'); \
	printf 'sim total %s s\n' $$total; \
	seconds=$$(awk -v total=$$total 'BEGIN { printf "%d", total + 1.999 }'); \
	runs=$$(printf '"+test=%s", ' $(SIM_RUNS) | sed 's/, $$//'); \
	printf '{"top": "baarn_rtt_tb", "files": ["%s"], "inc": [], "data": ["tests/cases"], "seconds": %s,\n "plusargs": [%s]}\n' \
	  $(SIM_BENCH) $$seconds "$$runs" > $(SIM_OUT)/design_bench.json; \
	echo "sim: wrote $(SIM_OUT)/design_bench.json"; \
	exit $$failed

# Bad case files must make the bench fail with the expected reason
SIM_BAD := $(SIM_OUT)/bad_cases

define sim_expect_fail
	@mkdir -p $(SIM_OUT)
	@timeout $(SIM_TIMEOUT) $(SIM_BIN) +test=$(1) +cases=$(2) +period_ns=$(SIM_PERIOD_NS) > $(SIM_OUT)/bad_$(3).log 2>&1; \
	if grep -q 'BENCH FAIL' $(SIM_OUT)/bad_$(3).log && grep -q -e '$(4)' $(SIM_OUT)/bad_$(3).log; then \
	  echo "sim-tests $(3): failed as it should: $$(grep -m1 '^ERROR' $(SIM_OUT)/bad_$(3).log)"; \
	else \
	  echo "sim-tests $(3): the bench did not fail with '$(4)', see $(SIM_OUT)/bad_$(3).log"; exit 1; \
	fi
endef

sim-tests: $(SIM_BIN)
	rm -rf $(SIM_BAD) && mkdir -p $(SIM_BAD)/magnitude $(SIM_BAD)/short $(SIM_BAD)/missing $(SIM_BAD)/rounding
	cp tests/cases/*.hex $(SIM_BAD)/magnitude/
	awk -f tb/bump_digit.awk -v line=1 -v digit=8 tests/cases/ties.expect.hex > $(SIM_BAD)/magnitude/ties.expect.hex
	cp tests/cases/*.hex $(SIM_BAD)/short/
	sed -i '$$d' $(SIM_BAD)/short/flat.samples.hex
	cp tests/cases/*.hex $(SIM_BAD)/missing/
	rm $(SIM_BAD)/missing/edges.steps.hex
	cp tests/cases/*.hex $(SIM_BAD)/rounding/
	awk -f tb/bump_digit.awk -v line=1 -v digit=16 tests/cases/round_ties.expect.hex > $(SIM_BAD)/rounding/round_ties.expect.hex
	$(call sim_expect_fail,corners,$(SIM_BAD)/magnitude,magnitude,returned)
	$(call sim_expect_fail,corners,$(SIM_BAD)/short,short,ends at line)
	$(call sim_expect_fail,corners,$(SIM_BAD)/missing,missing,is missing)
	$(call sim_expect_fail,corners,$(SIM_BAD)/rounding,rounding,rounding rule)

sim-clean:
	rm -rf $(SIM_OUT)
