# ------------------------------------------------------------------------------
# route.mk
# Spares, clock trees, routing, the timing ECO and the final layout
# ------------------------------------------------------------------------------

# Stamps follow the scheme of the stages through placement, each hash folding
# in the one before.
SPARES_HASH       := $(call stage_hash,$(PLACE_HASH),$(call flow_inputs,flow/spares.tcl flow/common.tcl))
CTS_HASH          := $(call stage_hash,$(SPARES_HASH),$(call flow_inputs,flow/cts.tcl flow/clock_leaves.tcl flow/clock_slew.tcl flow/corners.tcl flow/common.tcl constraints/aob.sdc))
GLOBAL_ROUTE_HASH := $(call stage_hash,$(CTS_HASH),$(call flow_inputs,flow/global_route.tcl flow/global_route_repair.tcl flow/routing.tcl flow/clock_leaves.tcl flow/clock_slew.tcl flow/corners.tcl flow/common.tcl constraints/aob.sdc))
DETAIL_ROUTE_HASH := $(call stage_hash,$(GLOBAL_ROUTE_HASH),$(call flow_inputs,flow/detail_route.tcl flow/common.tcl))
ECO_HASH          := $(call stage_hash,$(DETAIL_ROUTE_HASH),$(call flow_inputs,flow/extract.tcl flow/eco.tcl flow/slow_nets.tcl flow/clock_leaves.tcl flow/corners.tcl flow/common.tcl constraints/aob.sdc))
ECO_ELECTRICAL_HASH := $(call stage_hash,$(ECO_HASH),$(call flow_inputs,flow/extract.tcl flow/clock_slew.tcl flow/eco_electrical.tcl flow/corners.tcl flow/common.tcl constraints/aob.sdc))
FINISH_HASH       := $(call stage_hash,$(ECO_HASH),$(call flow_inputs,flow/finish.tcl flow/clock_slew.tcl flow/pictures.tcl flow/common.tcl))

KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
KIT_LEFS     := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
KIT_GDS      := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# ---------------------------------------------------------------- targets

.PHONY: spares cts global_route detail_route eco eco_electrical finish layout

spares:       $(FLOW_STAMPS)/spares-$(SPARES_HASH)
cts:          $(FLOW_STAMPS)/cts-$(CTS_HASH)
global_route: $(FLOW_STAMPS)/global_route-$(GLOBAL_ROUTE_HASH)
detail_route: $(FLOW_STAMPS)/detail_route-$(DETAIL_ROUTE_HASH)
eco:          $(FLOW_STAMPS)/eco-$(ECO_HASH)
eco_electrical: $(FLOW_STAMPS)/eco_electrical-$(ECO_ELECTRICAL_HASH)
finish:       $(FLOW_STAMPS)/finish-$(FINISH_HASH)
layout:       finish

$(eval $(call openroad_stage,spares,place,PLACE))
$(eval $(call openroad_stage,detail_route,global_route,GLOBAL_ROUTE))

# private keeps the count from passing to the stages that these wait for
$(FLOW_STAMPS)/detail_route-% $(FLOW_STAMPS)/eco-% $(FLOW_STAMPS)/eco_electrical-%: private STAGE_THREADS = $(ROUTE_THREADS)

# The clock stage and global route are each followed by a reading of the
# clock and data slews at TT on their estimated wires.
define openroad_stage_tt
$(FLOW_STAMPS)/$(1)-%: | $(FLOW_STAMPS)/$(2)-$$($(3)_HASH)
	set -o pipefail; $$(call flow_tcl,$(1)) 2>&1 | tee $(FLOW_LOGS)/$(1).log
	set -o pipefail; EXTRACT_STAGE=$(1) PARASITICS=$(4) $$(call flow_tcl,clock_slew) 2>&1 \
	    | tee $(FLOW_LOGS)/clock_slew_$(1).log
	rm -f $(FLOW_STAMPS)/$(1)-*
	touch $$@
endef

$(eval $(call openroad_stage_tt,cts,spares,SPARES,placement))

# Global route splits the slow clock leaves, and a session of its own then
# routes again and repairs setup and hold (flow/global_route_repair.tcl).
$(FLOW_STAMPS)/global_route-%: | $(FLOW_STAMPS)/cts-$(CTS_HASH)
	set -o pipefail; $(call flow_tcl,global_route) 2>&1 | tee $(FLOW_LOGS)/global_route.log
	set -o pipefail; $(call flow_tcl,global_route_repair) 2>&1 | tee $(FLOW_LOGS)/global_route_repair.log
	set -o pipefail; EXTRACT_STAGE=global_route PARASITICS=global_routing $(call flow_tcl,clock_slew) 2>&1 \
	    | tee $(FLOW_LOGS)/clock_slew_global_route.log
	rm -f $(FLOW_STAMPS)/global_route-*
	touch $@

# The ECO reads the routed database's parasitics from a session of their own.
# Its survey pass lists the nets that the reroute pass will touch. A reroute
# pass whose detailed route stopped on a pin without an access point exits
# with status 3, having listed the pin's net in eco_access_nets.txt, and is
# run again, at most three times in all; each stopped run keeps its log as
# eco_stopped_N.log.
$(FLOW_STAMPS)/eco-%: | $(FLOW_STAMPS)/detail_route-$(DETAIL_ROUTE_HASH)
	set -o pipefail; EXTRACT_STAGE=detail_route $(call flow_tcl,extract) 2>&1 | tee $(FLOW_LOGS)/extract.log
	rm -f $(FLOW_BUILD)/eco_survey.txt $(FLOW_BUILD)/eco_access_nets.txt $(FLOW_LOGS)/eco_stopped_*.log
	set -o pipefail; ECO_PASS=survey $(call flow_tcl,eco) 2>&1 | tee $(FLOW_LOGS)/eco_survey.log
	set -o pipefail; for run in 1 2 3; do \
	    $(call flow_tcl,eco) 2>&1 | tee $(FLOW_LOGS)/eco.log; status=$$?; \
	    test $$status -eq 3 || exit $$status; \
	    mv $(FLOW_LOGS)/eco.log $(FLOW_LOGS)/eco_stopped_$$run.log; \
	done; \
	echo "the ECO's detailed route stopped on pin access in three runs"; exit 1
	rm -f $(FLOW_STAMPS)/eco-*
	touch $@

# The electrical ECO reads the timing ECO's parasitics the same way. It is
# not in the chain that make layout builds: its first run (eco-2) routed
# clean, but the finish stage's timing of its result read -229.8 ps of setup
# at SS and -170.6 ps of hold at FF with 342 slew misses, for a cause not yet
# found (runs/route_a0.rst). It runs alone by make eco_electrical.
$(FLOW_STAMPS)/eco_electrical-%: | $(FLOW_STAMPS)/eco-$(ECO_HASH)
	set -o pipefail; EXTRACT_STAGE=eco $(call flow_tcl,extract) 2>&1 | tee $(FLOW_LOGS)/extract_eco.log
	set -o pipefail; EXTRACT_STAGE=eco $(call flow_tcl,clock_slew) 2>&1 | tee $(FLOW_LOGS)/clock_slew.log
	set -o pipefail; $(call flow_tcl,eco_electrical) 2>&1 | tee $(FLOW_LOGS)/eco_electrical.log
	rm -f $(FLOW_STAMPS)/eco_electrical-*
	touch $@

# ---------------------------------------------------------------- final views

# The GDS is streamed from the final DEF with the kit's cell layouts merged in,
# through the layer map inside the kit's technology file. The fakeram cells
# stay empty because the kit has no layout for them.
# The technology file is written beside the DEF, since KLayout resolves its
# LEF paths from the DEF's folder and drops the vias without them.
# The final DEF streamed with the kit's cells into final.gds; $(1) is the
# stage folder and $(2) its log folder.
define stream_gds
python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
    --output $(1)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(1)
set -o pipefail; GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=aob \
    -rd in_def=$(1)/final.def -rd in_files="$(KIT_GDS)" -rd seal_file= \
    -rd out_file=$(1)/final.gds -rd tech_file=$(1)/klayout.lyt \
    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(2)/gds.log
endef

# The pictures are drawn by OpenROAD's GUI on Qt's offscreen platform, which
# needs no X server.
$(FLOW_STAMPS)/finish-%: | $(FLOW_STAMPS)/eco-$(ECO_HASH)
	set -o pipefail; $(call flow_tcl,finish) 2>&1 | tee $(FLOW_LOGS)/finish.log
	set -o pipefail; EXTRACT_STAGE=final $(call flow_tcl,clock_slew) 2>&1 | tee $(FLOW_LOGS)/clock_slew_final.log
	$(call stream_gds,$(FLOW_BUILD),$(FLOW_LOGS))
	set -o pipefail; for picture in placement layout congestion; do \
	    FLOW_BUILD=$(FLOW_BUILD) PICTURE=$$picture QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	        -threads $(FLOW_THREADS) flow/pictures.tcl 2>&1 | tee $(FLOW_LOGS)/picture_$$picture.log || exit 1; \
	    test -s $(FLOW_BUILD)/reports/$$picture.png || { echo "finish: $$picture.png was not written"; exit 1; }; \
	done
	rm -f $(FLOW_STAMPS)/finish-*
	touch $@
