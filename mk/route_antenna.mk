# Antenna check of the GDS

ANTENNA_OUT := $(BUILD)/antenna
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK := $(ANTENNA_OUT)/strict_antenna.drc
ANTENNA_REPORT := $(FLOW_OUT)/reports/antenna_eco

HELP += "  antenna                     the kit's antenna deck, made strict, on eco.gds, and the gates that break it" \
        "  antenna-tests               show that the antenna check fails on small bad layouts and broken reports"

.PHONY: antenna antenna-tests

# The kit's deck counts a diode anywhere on a net as protection for every
# layer, while a diode protects a gate only once the metal that joins it is
# laid. The copy made here counts each diode from its joining layer.
$(ANTENNA_DECK): scripts/antenna_deck.py $(ANTENNA_KIT_DECKS)/antenna.drc
	@mkdir -p $(ANTENNA_OUT)
	python3 scripts/antenna_deck.py $(ANTENNA_KIT_DECKS) $@

# The ECO stage runs the deck too, and puts diodes at the gates that it finds
$(FLOW_OUT)/eco.odb: | $(ANTENNA_DECK)

$(ANTENNA_REPORT).lyrdb: $(FLOW_OUT)/eco.gds $(ANTENNA_DECK)
	rm -f $@
	$(RUN_STAGE) antenna_eco klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $<) -rd topcell=baarn_rtt -rd report=$(abspath $@) -rd threads=$(THREADS)

$(ANTENNA_REPORT).txt: $(ANTENNA_REPORT).lyrdb scripts/check_antenna.py
	set -o pipefail; python3 scripts/check_antenna.py $< --def $(FLOW_OUT)/eco.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach master,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(SRAM_DIR)/lef/$(master).lef) | tee $@.new
	mv $@.new $@

antenna: $(ANTENNA_REPORT).txt

antenna-tests: $(ANTENNA_DECK)
	ANTENNA_DECK=$(ANTENNA_DECK) ANTENNA_KIT_DECKS=$(ANTENNA_KIT_DECKS) ANTENNA_TESTS=$(ANTENNA_OUT)/tests PYTHON_EXE=$(PYTHON_EXE) tests/antenna/run.sh
