# Clock tree, routing, GDS and ECO

# Sign-off's parasitics for the ECO, when named; else the flow's own extraction
SIGNOFF_PARASITICS ?=

HELP += "  cts grt drt final           the flow from placement to that stage (THREADS=$(THREADS))" \
        "  gds                         final.odb, .def, .v, .gds and the layout picture final.png" \
        "  eco                         repair, reroute, mend strict antenna faults and stream the routed design as eco.odb, eco.gds and eco.png" \
        "  flow-skew flow-skew-final   clk_core skew after the tree, or on the extracted final layout, checked against $(SKEW_LIMIT_NS) ns" \
        "  route-clean                 remove the stages after placement"

.PHONY: cts grt drt final gds eco flow-skew flow-skew-final route-clean

cts: $(FLOW_OUT)/cts.odb
grt: $(FLOW_OUT)/grt.odb
drt: $(FLOW_OUT)/drt.odb
final: $(FLOW_OUT)/final.gds $(FLOW_OUT)/final.png
gds: final
eco: $(FLOW_OUT)/eco.gds $(FLOW_OUT)/eco.png

# Clock tree and timing repair
$(FLOW_OUT)/cts.stamp: FORCE | $(FLOW_OUT)/place.odb
	@$(STAMP) $@ "$(THREADS)" flow/cts.tcl $(OPENROAD_COMMON) $(FLOW_OUT)/place.odb

$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/cts.stamp
	$(RUN_STAGE) cts $(OPENROAD) flow/cts.tcl

# Skew of clk_core at each corner, on the tree and on the extracted final layout
$(FLOW_OUT)/reports/clock_skew_%.txt: $(FLOW_OUT)/%.odb scripts/clock_skew.tcl $(OPENROAD_COMMON)
	CHECK_DB=$< SPEF=$$(test -f $(FLOW_OUT)/$*.spef && echo $(FLOW_OUT)/$*.spef) SKEW_REPORT=$@ $(OPENROAD) scripts/clock_skew.tcl

flow-skew: $(FLOW_OUT)/reports/clock_skew_cts.txt
	python3 scripts/check_clock_skew.py $< $(SKEW_LIMIT_NS)

flow-skew-final: $(FLOW_OUT)/reports/clock_skew_final.txt
	python3 scripts/check_clock_skew.py $< $(SKEW_LIMIT_NS)

# Global route and antenna repair
$(FLOW_OUT)/grt.stamp: FORCE | $(FLOW_OUT)/cts.odb
	@$(STAMP) $@ "$(THREADS)" flow/grt.tcl flow/diodes.tcl $(OPENROAD_COMMON) $(FLOW_OUT)/cts.odb

$(FLOW_OUT)/grt.odb: $(FLOW_OUT)/grt.stamp
	$(RUN_STAGE) grt $(OPENROAD) flow/grt.tcl

# Detailed route and fill
$(FLOW_OUT)/drt.stamp: FORCE | $(FLOW_OUT)/grt.odb
	@$(STAMP) $@ "$(THREADS)" flow/drt.tcl $(OPENROAD_COMMON) $(FLOW_OUT)/grt.odb

$(FLOW_OUT)/drt.odb: $(FLOW_OUT)/drt.stamp
	$(RUN_STAGE) drt $(OPENROAD) flow/drt.tcl

# Final database, netlist and GDS
$(FLOW_OUT)/final.odb: $(FLOW_OUT)/drt.odb flow/final.tcl
	$(RUN_STAGE) final $(OPENROAD) flow/final.tcl

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.odb flow/stream.py
	DESIGN_DEF=$(FLOW_OUT)/final.def DESIGN_GDS=$@ $(RUN_STAGE) stream_final klayout -zz -r flow/stream.py

$(FLOW_OUT)/final.png: $(FLOW_OUT)/final.gds flow/layout_picture.py
	$(RUN_STAGE) picture_final klayout -zz -rd gds=$< -rd png=$@ -r flow/layout_picture.py

# ECO on the routed database
$(FLOW_OUT)/eco.stamp: FORCE | $(FLOW_OUT)/final.odb
	@$(STAMP) $@ "$(THREADS)" flow/eco.tcl flow/diodes.tcl flow/eco_antenna.tcl flow/stream.py scripts/antenna_rounds.sh \
	    scripts/check_antenna.py scripts/antenna_deck.py $(OPENROAD_COMMON) $(FLOW_OUT)/final.odb $(if $(SIGNOFF_PARASITICS),$(wildcard $(SIGNOFF_PARASITICS)/slow*.spef $(SIGNOFF_PARASITICS)/fast*.spef))

$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/eco.stamp
	SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) $(RUN_STAGE) eco $(OPENROAD) flow/eco.tcl
	$(RUN_STAGE) eco_antenna scripts/antenna_rounds.sh $(ANTENNA_DECK) 3

$(FLOW_OUT)/eco.gds: $(FLOW_OUT)/eco.odb flow/stream.py
	DESIGN_DEF=$(FLOW_OUT)/eco.def DESIGN_GDS=$@ $(RUN_STAGE) stream_eco klayout -zz -r flow/stream.py

$(FLOW_OUT)/eco.png: $(FLOW_OUT)/eco.gds flow/layout_picture.py
	$(RUN_STAGE) picture_eco klayout -zz -rd gds=$< -rd png=$@ -r flow/layout_picture.py

route-clean:
	rm -f $(foreach stage,cts grt drt,$(FLOW_OUT)/$(stage).odb $(FLOW_OUT)/$(stage).stamp) \
	    $(FLOW_OUT)/final.* $(FLOW_OUT)/eco.* $(FLOW_OUT)/reports/clock_skew_*.txt
