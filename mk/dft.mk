# Scan shift and four-state simulation

DFT_OUT := $(BUILD)/dft
SCAN_DESIGN ?= $(BUILD)/flow/place.odb
SCAN_REPORT ?= $(BUILD)/flow/reports/scan_chains.txt
FOUR_STATE_NETLIST ?= $(BUILD)/flow/synth.v

HELP += "  scan-sim                    shift every scan chain of SCAN_DESIGN (.odb or .v, default the placed database)" \
        "  four-state                  X and Z check of the control outputs after reset, on the RTL" \
        "  four-state-netlist          the same on FOUR_STATE_NETLIST (.v or .odb, default the synthesized netlist)" \
        "  dft-tests                   show that scan-sim and four-state fail on bad inputs" \
        "  dft-clean                   remove $(DFT_OUT)"

.PHONY: scan-sim four-state four-state-netlist dft-tests dft-clean

scan-sim:
	DFT_OUT=$(DFT_OUT)/scan_sim scripts/scan_sim.sh $(SCAN_DESIGN) $(SCAN_REPORT)

four-state:
	DFT_OUT=$(DFT_OUT)/four_state scripts/four_state.sh rtl/files.f

four-state-netlist:
	DFT_OUT=$(DFT_OUT)/four_state_netlist scripts/four_state.sh $(FOUR_STATE_NETLIST)

dft-tests:
	DFT_OUT=$(DFT_OUT)/tests SCAN_DESIGN=$(SCAN_DESIGN) SCAN_REPORT=$(SCAN_REPORT) tests/dft/run.sh

dft-clean:
	rm -rf $(DFT_OUT)
