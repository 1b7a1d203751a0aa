# DOGWOOD-BFD back end: clock trees, routing, final views
#
# Included by the Makefile. The stages use the Makefile's stage macro and run on eight threads, so that every run of
# the routers repeats exactly.

BACKEND_OPENROAD := openroad -no_init -no_splash -exit -threads 8
CORNERS_OPEN = flow/corners.tcl flow/settings/$(1)/design.tcl constraints/$(1).flow.sdc constraints/$(1).func.sdc $(KIT)

.PHONY: engine-cts engine-route engine-eco engine-final engine-timing engine-views engine-backend

engine-cts: $(ENGINE)/4_cts.odb
engine-route: $(ENGINE)/5_route.odb
engine-eco: $(ENGINE)/5_clean.odb
engine-final: $(ENGINE)/6_final.gds
engine-timing: $(ENGINE)/6_timing_func_ss.setup.rpt $(ENGINE)/6_timing_func_ff.setup.rpt \
    $(ENGINE)/6_timing_shift_ss.setup.rpt $(ENGINE)/6_timing_shift_ff.setup.rpt
engine-views: $(ENGINE)/bfd_engine_ss.lib $(ENGINE)/bfd_engine_ff.lib $(ENGINE)/bfd_engine_tt.lib
engine-backend: engine-timing engine-views doc/images/bfd_engine_route.png

# clock tree
$(eval $(call stage,bfd_engine,4_cts,4_cts.odb,\
    $(ENGINE)/3_place.odb flow/cts.tcl flow/settings/bfd_engine/place.tcl flow/settings/bfd_engine/cts.tcl \
    $(call CORNERS_OPEN,bfd_engine),\
    $(BACKEND_OPENROAD) flow/cts.tcl))

# routing
$(eval $(call stage,bfd_engine,5_grt,5_grt.odb,\
    $(ENGINE)/4_cts.odb flow/global_route.tcl flow/settings/bfd_engine/place.tcl flow/settings/bfd_engine/cts.tcl \
    flow/settings/bfd_engine/route.tcl $(call CORNERS_OPEN,bfd_engine),\
    $(BACKEND_OPENROAD) flow/global_route.tcl))
$(eval $(call stage,bfd_engine,5_route,5_route.odb,\
    $(ENGINE)/5_grt.odb flow/route.tcl flow/droute.tcl flow/settings/bfd_engine/design.tcl flow/settings/bfd_engine/route.tcl,\
    $(BACKEND_OPENROAD) flow/route.tcl))

# The global route alone, before its repairs, and early views from it, one corner a session, on which the cluster is
# built while the engine is repaired and routed in detail
$(eval $(call stage,bfd_engine,5_groute,5_groute.odb,\
    $(ENGINE)/4_cts.odb flow/global_route.tcl flow/settings/bfd_engine/place.tcl flow/settings/bfd_engine/cts.tcl \
    flow/settings/bfd_engine/route.tcl $(call CORNERS_OPEN,bfd_engine),\
    GRT_STEP=route $(BACKEND_OPENROAD) flow/global_route.tcl))
EARLY_VIEW_INPUTS = $(ENGINE)/5_groute.odb flow/abstract.tcl $(call CORNERS_OPEN,bfd_engine)
$(eval $(call stage,bfd_engine,5_views_ss,bfd_engine_grt_ss.lib,$(EARLY_VIEW_INPUTS),\
    VIEW_STAGE=grt CORNER=ss $(BACKEND_OPENROAD) flow/abstract.tcl))
$(eval $(call stage,bfd_engine,5_views_ff,bfd_engine_grt_ff.lib,$(EARLY_VIEW_INPUTS),\
    VIEW_STAGE=grt CORNER=ff $(BACKEND_OPENROAD) flow/abstract.tcl))
$(ENGINE)/bfd_engine_grt.lef: $(ENGINE)/bfd_engine_grt_ss.lib ;

# ECO on the routed database: faster threshold flavours for the drivers of slew and capacitance violators
$(eval $(call stage,bfd_engine,5_eco,5_eco.odb,\
    $(ENGINE)/5_route.odb flow/eco.tcl flow/extract.tcl constraints/bfd_engine.func.sdc $(call CORNERS_OPEN,bfd_engine),\
    $(BACKEND_OPENROAD) flow/eco.tcl))

# Slew ECO: registers moved to their clock leaf and data driver, or buffers part way along long wires; then those
# nets routed alone in a scratch session, every other net held, and spliced back
$(eval $(call stage,bfd_engine,5_slew_place,5_slew.placed.odb,\
    $(ENGINE)/5_eco.odb flow/eco_slew.tcl flow/extract.tcl constraints/bfd_engine.func.sdc \
    flow/settings/bfd_engine/route.tcl flow/settings/bfd_engine/eco.tcl $(call CORNERS_OPEN,bfd_engine),\
    $(BACKEND_OPENROAD) flow/eco_slew.tcl))
$(eval $(call stage,bfd_engine,5_slew,5_slew.odb,\
    $(ENGINE)/5_slew.placed.odb flow/eco_route.tcl flow/eco_wire.tcl flow/eco_route_setup.tcl flow/eco_scratch_route.tcl \
    flow/eco_route_check.tcl flow/droute.tcl \
    flow/settings/bfd_engine/design.tcl flow/settings/bfd_engine/route.tcl flow/settings/bfd_engine/eco.tcl,\
    ECO_ROUTE_INPUT=5_slew.placed ECO_ROUTE_STAGE=5_slew ECO_ROUTE_SETTINGS=flow/settings/bfd_engine/eco.tcl \
    $(BACKEND_OPENROAD) flow/eco_route.tcl))
# The spliced database routed on where markers are, with every net as the router sees it (flow/eco_clean.tcl)
$(eval $(call stage,bfd_engine,5_clean,5_clean.odb,\
    $(ENGINE)/5_slew.odb flow/eco_clean.tcl flow/droute.tcl \
    flow/settings/bfd_engine/design.tcl flow/settings/bfd_engine/route.tcl flow/settings/bfd_engine/eco.tcl,\
    ECO_CLEAN_INPUT=5_slew ECO_CLEAN_STAGE=5_clean $(BACKEND_OPENROAD) flow/eco_clean.tcl))

# Fill and write the final database, DEF, netlist and GDS. The GDS is written last and stands for all four.
$(eval $(call stage,bfd_engine,6_final,6_final.gds,\
    $(ENGINE)/5_clean.odb flow/finish.tcl flow/settings/bfd_engine/design.tcl flow/settings/bfd_engine/route.tcl \
    flow/settings/bfd_engine/finish.tcl,\
    FINISH_DATABASE=5_clean.odb $(BACKEND_OPENROAD) flow/finish.tcl))
$(ENGINE)/6_final.odb $(ENGINE)/6_final.def $(ENGINE)/6_final.v: $(ENGINE)/6_final.gds ;

# extracted parasitics
$(eval $(call stage,bfd_engine,6_spef,6_final.spef,\
    $(ENGINE)/6_final.odb flow/extract.tcl flow/settings/bfd_engine/design.tcl,\
    $(BACKEND_OPENROAD) flow/extract.tcl))

# timing in each mode at each corner, one session apiece
TIMING_INPUTS = $(ENGINE)/6_final.odb $(ENGINE)/6_final.spef flow/timing.tcl constraints/bfd_engine.$(1).sdc \
    $(call CORNERS_OPEN,bfd_engine)
$(eval $(call stage,bfd_engine,6_timing_func_ss,6_timing_func_ss.setup.rpt,$(call TIMING_INPUTS,func),\
    CORNER=ss MODE=func $(BACKEND_OPENROAD) flow/timing.tcl))
$(eval $(call stage,bfd_engine,6_timing_func_ff,6_timing_func_ff.setup.rpt,$(call TIMING_INPUTS,func),\
    CORNER=ff MODE=func $(BACKEND_OPENROAD) flow/timing.tcl))
$(eval $(call stage,bfd_engine,6_timing_shift_ss,6_timing_shift_ss.setup.rpt,$(call TIMING_INPUTS,shift),\
    CORNER=ss MODE=shift $(BACKEND_OPENROAD) flow/timing.tcl))
$(eval $(call stage,bfd_engine,6_timing_shift_ff,6_timing_shift_ff.setup.rpt,$(call TIMING_INPUTS,shift),\
    CORNER=ff MODE=shift $(BACKEND_OPENROAD) flow/timing.tcl))

# Write the abstract and one timing model a corner. The slow corner's session writes the abstract too.
VIEW_INPUTS = $(ENGINE)/6_final.odb $(ENGINE)/6_final.spef flow/abstract.tcl $(call CORNERS_OPEN,bfd_engine)
$(eval $(call stage,bfd_engine,6_views_ss,bfd_engine_ss.lib,$(VIEW_INPUTS),\
    CORNER=ss $(BACKEND_OPENROAD) flow/abstract.tcl))
$(eval $(call stage,bfd_engine,6_views_ff,bfd_engine_ff.lib,$(VIEW_INPUTS),\
    CORNER=ff $(BACKEND_OPENROAD) flow/abstract.tcl))
$(eval $(call stage,bfd_engine,6_views_tt,bfd_engine_tt.lib,$(VIEW_INPUTS),\
    CORNER=tt $(BACKEND_OPENROAD) flow/abstract.tcl))

# routed picture
doc/images/bfd_engine_route.png: $(ENGINE)/6_final.odb flow/route_image.tcl
	mkdir -p $(@D)
	LEVEL=bfd_engine QT_QPA_PLATFORM=offscreen $(BACKEND_OPENROAD) flow/route_image.tcl > $(ENGINE)/route_image.log 2>&1
	cp $(ENGINE)/6_final.png $@

$(ENGINE)/bfd_engine.lef: $(ENGINE)/bfd_engine_ss.lib ;

# The cluster's placement, trees and routing stand on the engine's early views, so the routed engine's abstract must
# equal the early one, pins and obstructions alike; this stops the flow where they differ, and the cluster must then
# be built again on the routed views.
$(ENGINE)/views_match.txt: $(ENGINE)/bfd_engine_grt.lef $(ENGINE)/bfd_engine.lef
	grep -q '^MACRO' $(ENGINE)/bfd_engine.lef || { echo "no MACRO in the routed abstract"; exit 1; }
	diff <(sed -n '/^MACRO/,$$p' $(ENGINE)/bfd_engine_grt.lef) <(sed -n '/^MACRO/,$$p' $(ENGINE)/bfd_engine.lef) > $@.new \
	    || { head -20 $@.new; echo "the engine's early and routed abstracts differ"; exit 1; }
	echo "the engine's early and routed abstracts are identical from MACRO on" > $@
	rm -f $@.new

# cluster: the clock spine and trees and routing on the engine's early views; the ECO, final layout and timing on
# its routed views
EARLY_VIEWS = $(ENGINE)/bfd_engine_grt.lef $(ENGINE)/bfd_engine_grt_ss.lib $(ENGINE)/bfd_engine_grt_ff.lib
CLUSTER_VIEWS = $(ENGINE)/bfd_engine.lef $(ENGINE)/bfd_engine_ss.lib $(ENGINE)/bfd_engine_ff.lib \
    $(ENGINE)/views_match.txt
.PHONY: cluster-cts cluster-route cluster-final cluster-timing cluster-views cluster-backend
cluster-cts: $(CLUSTER)/4_cts.odb
cluster-route: $(CLUSTER)/5_route.odb
cluster-final: $(CLUSTER)/6_final.gds
cluster-timing: $(CLUSTER)/6_timing_func_ss.setup.rpt $(CLUSTER)/6_timing_func_ff.setup.rpt \
    $(CLUSTER)/6_timing_shift_ss.setup.rpt $(CLUSTER)/6_timing_shift_ff.setup.rpt
cluster-views: $(CLUSTER)/bfd_cluster_ss.lib $(CLUSTER)/bfd_cluster_ff.lib $(CLUSTER)/bfd_cluster_tt.lib
cluster-backend: cluster-timing cluster-views doc/images/bfd_cluster_route.png

$(eval $(call stage,bfd_cluster,4_cts,4_cts.odb,\
    $(CLUSTER)/3_place.odb flow/cts_cluster.tcl flow/crossing_lanes.tcl flow/clock.tcl flow/fences.tcl \
    flow/settings/bfd_cluster/floorplan.tcl \
    flow/settings/bfd_cluster/place.tcl flow/settings/bfd_cluster/cts.tcl $(EARLY_VIEWS) \
    $(call CORNERS_OPEN,bfd_cluster),\
    $(BACKEND_OPENROAD) flow/cts_cluster.tcl))
$(eval $(call stage,bfd_cluster,5_grt,5_grt.odb,\
    $(CLUSTER)/4_cts.odb flow/global_route.tcl flow/fences.tcl flow/settings/bfd_cluster/place.tcl \
    flow/settings/bfd_cluster/cts.tcl flow/settings/bfd_cluster/route.tcl $(EARLY_VIEWS) \
    $(call CORNERS_OPEN,bfd_cluster),\
    $(BACKEND_OPENROAD) flow/global_route.tcl))
# Reports that judge the grid and the crossing routes at global route, before the detailed route: a static drop
# estimate (flow/ir_estimate.tcl) and where the crossing nets' drivers stand and how far their routes leave their
# pins (flow/crossing_report.tcl)
.PHONY: cluster-grt-reports
cluster-grt-reports: $(CLUSTER)/5_grt.ir.rpt $(CLUSTER)/5_grt.crossings.rpt
$(eval $(call stage,bfd_cluster,5_grt_ir,5_grt.ir.rpt,\
    $(CLUSTER)/5_grt.odb flow/ir_estimate.tcl flow/settings/bfd_cluster/ir.tcl $(EARLY_VIEWS) $(call OPEN,bfd_cluster),\
    IR_DATABASE=5_grt.odb $$(OPENROAD) flow/ir_estimate.tcl))
$(eval $(call stage,bfd_cluster,5_grt_crossings,5_grt.crossings.rpt,\
    $(CLUSTER)/5_grt.odb flow/crossing_report.tcl flow/settings/bfd_cluster/place.tcl $(EARLY_VIEWS) \
    $(call OPEN,bfd_cluster),\
    CROSSING_DATABASE=5_grt.odb $$(OPENROAD) flow/crossing_report.tcl))
# The cluster's detailed route runs in the pieces that its route settings give, each writing its database, so that
# make resumes from the last piece written.
CLUSTER_ROUTE_INPUTS = flow/route.tcl flow/droute.tcl flow/settings/bfd_cluster/design.tcl flow/settings/bfd_cluster/route.tcl
$(eval $(call stage,bfd_cluster,5_route1,5_route.part1.odb,\
    $(CLUSTER)/5_grt.odb $(CLUSTER_ROUTE_INPUTS),\
    ROUTE_PIECE=1 $(BACKEND_OPENROAD) flow/route.tcl))
$(eval $(call stage,bfd_cluster,5_route2,5_route.part2.odb,\
    $(CLUSTER)/5_route.part1.odb $(CLUSTER_ROUTE_INPUTS),\
    ROUTE_PIECE=2 $(BACKEND_OPENROAD) flow/route.tcl))
$(eval $(call stage,bfd_cluster,5_route,5_route.odb,\
    $(CLUSTER)/5_route.part2.odb $(CLUSTER_ROUTE_INPUTS),\
    $(BACKEND_OPENROAD) flow/route.tcl))
$(eval $(call stage,bfd_cluster,5_eco,5_eco.odb,\
    $(CLUSTER)/5_route.odb flow/eco.tcl flow/extract.tcl constraints/bfd_cluster.func.sdc $(CLUSTER_VIEWS) \
    $(call CORNERS_OPEN,bfd_cluster),\
    BLOCK_VIEW=final $(BACKEND_OPENROAD) flow/eco.tcl))
# Hold ECO: hold cells in front of the endpoints under the margin at the fast corner, the netlist changes since the
# layout's RTL, the crossing rule for crossing nets over the ECO's slew, and the nets of the route's markers; those
# nets are then routed alone in a scratch session, every other net held, and spliced back (flow/eco_route.tcl)
$(eval $(call stage,bfd_cluster,5_hold_place,5_hold.placed.odb,\
    $(CLUSTER)/5_eco.odb flow/eco_hold.tcl flow/eco_netlist.tcl flow/eco_reset_bypass.tcl flow/droute.tcl flow/extract.tcl \
    flow/fences.tcl flow/settings/bfd_cluster/place.tcl \
    flow/settings/bfd_cluster/cts.tcl flow/settings/bfd_cluster/route.tcl flow/settings/bfd_cluster/eco.tcl \
    $(CLUSTER_VIEWS) $(call CORNERS_OPEN,bfd_cluster),\
    BLOCK_VIEW=final $(BACKEND_OPENROAD) flow/eco_hold.tcl))
$(eval $(call stage,bfd_cluster,5_hold,5_hold.odb,\
    $(CLUSTER)/5_hold.placed.odb flow/eco_route.tcl flow/eco_wire.tcl flow/eco_route_setup.tcl flow/eco_scratch_route.tcl \
    flow/eco_route_check.tcl flow/droute.tcl $(CLUSTER_VIEWS) \
    flow/settings/bfd_cluster/design.tcl flow/settings/bfd_cluster/route.tcl flow/settings/bfd_cluster/eco.tcl,\
    BLOCK_VIEW=final ECO_ROUTE_INPUT=5_hold.placed ECO_ROUTE_STAGE=5_hold ECO_ROUTE_SETTINGS=flow/settings/bfd_cluster/eco.tcl \
    $(BACKEND_OPENROAD) flow/eco_route.tcl))
# The nets of the markers that the hold ECO's last check finds with its routed nets, clock leaf nets included, routed
# again together in the same way (flow/eco_markers.tcl)
$(eval $(call stage,bfd_cluster,5_mark,5_mark.odb,\
    $(CLUSTER)/5_hold.odb flow/eco_markers.tcl flow/eco_route.tcl flow/eco_wire.tcl flow/eco_route_setup.tcl \
    flow/eco_scratch_route.tcl flow/eco_route_check.tcl flow/droute.tcl $(CLUSTER_VIEWS) \
    flow/settings/bfd_cluster/design.tcl flow/settings/bfd_cluster/route.tcl flow/settings/bfd_cluster/eco.tcl \
    flow/settings/bfd_cluster/eco_markers.tcl,\
    BLOCK_VIEW=final $(BACKEND_OPENROAD) flow/eco_markers.tcl))
# The nets of the markers that 5_mark's own last check finds with its routed nets, clock leaf nets included, routed
# again together once more (flow/eco_markers.tcl on 5_mark): the route of 5_mark releases held signal nets to its
# later rounds but never a held clock net, and on the fifth layout its last check left one corner spacing between a
# routed net and a clock leaf net that it held
$(eval $(call stage,bfd_cluster,5_mark2,5_mark2.odb,\
    $(CLUSTER)/5_mark.odb flow/eco_markers.tcl flow/eco_route.tcl flow/eco_wire.tcl flow/eco_route_setup.tcl \
    flow/eco_scratch_route.tcl flow/eco_route_check.tcl flow/droute.tcl $(CLUSTER_VIEWS) \
    flow/settings/bfd_cluster/design.tcl flow/settings/bfd_cluster/route.tcl flow/settings/bfd_cluster/eco.tcl \
    flow/settings/bfd_cluster/eco_markers.tcl,\
    BLOCK_VIEW=final ECO_MARKERS_INPUT=5_mark ECO_MARKERS_STAGE=5_mark2 $(BACKEND_OPENROAD) flow/eco_markers.tcl))
# The spliced database routed on where markers are, with every net as the router sees it (flow/eco_clean.tcl)
$(eval $(call stage,bfd_cluster,5_clean,5_clean.odb,\
    $(CLUSTER)/5_hold.odb flow/eco_clean.tcl flow/droute.tcl $(CLUSTER_VIEWS) \
    flow/settings/bfd_cluster/design.tcl flow/settings/bfd_cluster/route.tcl flow/settings/bfd_cluster/eco.tcl,\
    BLOCK_VIEW=final ECO_CLEAN_INPUT=5_hold ECO_CLEAN_STAGE=5_clean $(BACKEND_OPENROAD) flow/eco_clean.tcl))
# The database that the cluster's final layout is made from: the hold ECO's after both passes over its markers
# (5_mark2), or with CLUSTER_FINISH_INPUT=5_clean the clean-up route's. On the cluster the clean-up route's first
# sweep, in a fresh router session, counts a few hundred markers across the die where the route ended with a handful,
# and each repair iteration over that many markers visits the whole die for an hour or more, so the default leaves it
# out.
CLUSTER_FINISH_INPUT ?= 5_mark2
.PHONY: cluster-clean
cluster-clean: $(CLUSTER)/5_clean.odb
$(eval $(call stage,bfd_cluster,6_final,6_final.gds,\
    $(CLUSTER)/$(CLUSTER_FINISH_INPUT).odb $(ENGINE)/6_final.gds $(ENGINE)/bfd_engine.lef flow/finish.tcl \
    flow/settings/bfd_cluster/design.tcl flow/settings/bfd_cluster/route.tcl,\
    BLOCK_VIEW=final FINISH_DATABASE=$(CLUSTER_FINISH_INPUT).odb $(BACKEND_OPENROAD) flow/finish.tcl))
$(CLUSTER)/6_final.odb $(CLUSTER)/6_final.def $(CLUSTER)/6_final.v: $(CLUSTER)/6_final.gds ;
$(eval $(call stage,bfd_cluster,6_spef,6_final.spef,\
    $(CLUSTER)/6_final.odb flow/extract.tcl flow/settings/bfd_cluster/design.tcl,\
    $(BACKEND_OPENROAD) flow/extract.tcl))
CLUSTER_TIMING_INPUTS = $(CLUSTER)/6_final.odb $(CLUSTER)/6_final.spef flow/timing.tcl constraints/bfd_cluster.$(1).sdc \
    $(CLUSTER_VIEWS) $(call CORNERS_OPEN,bfd_cluster)
$(eval $(call stage,bfd_cluster,6_timing_func_ss,6_timing_func_ss.setup.rpt,$(call CLUSTER_TIMING_INPUTS,func),\
    BLOCK_VIEW=final CORNER=ss MODE=func $(BACKEND_OPENROAD) flow/timing.tcl))
$(eval $(call stage,bfd_cluster,6_timing_func_ff,6_timing_func_ff.setup.rpt,$(call CLUSTER_TIMING_INPUTS,func),\
    BLOCK_VIEW=final CORNER=ff MODE=func $(BACKEND_OPENROAD) flow/timing.tcl))
$(eval $(call stage,bfd_cluster,6_timing_shift_ss,6_timing_shift_ss.setup.rpt,$(call CLUSTER_TIMING_INPUTS,shift),\
    BLOCK_VIEW=final CORNER=ss MODE=shift $(BACKEND_OPENROAD) flow/timing.tcl))
$(eval $(call stage,bfd_cluster,6_timing_shift_ff,6_timing_shift_ff.setup.rpt,$(call CLUSTER_TIMING_INPUTS,shift),\
    BLOCK_VIEW=final CORNER=ff MODE=shift $(BACKEND_OPENROAD) flow/timing.tcl))

# the cluster's abstract and one timing model a corner, for the chip's floorplan
CLUSTER_VIEW_INPUTS = $(CLUSTER)/6_final.odb $(CLUSTER)/6_final.spef flow/abstract.tcl $(CLUSTER_VIEWS) \
    $(ENGINE)/bfd_engine_tt.lib $(call CORNERS_OPEN,bfd_cluster)
$(eval $(call stage,bfd_cluster,6_views_ss,bfd_cluster_ss.lib,$(CLUSTER_VIEW_INPUTS),\
    BLOCK_VIEW=final CORNER=ss $(BACKEND_OPENROAD) flow/abstract.tcl))
$(eval $(call stage,bfd_cluster,6_views_ff,bfd_cluster_ff.lib,$(CLUSTER_VIEW_INPUTS),\
    BLOCK_VIEW=final CORNER=ff $(BACKEND_OPENROAD) flow/abstract.tcl))
$(eval $(call stage,bfd_cluster,6_views_tt,bfd_cluster_tt.lib,$(CLUSTER_VIEW_INPUTS),\
    BLOCK_VIEW=final CORNER=tt $(BACKEND_OPENROAD) flow/abstract.tcl))
$(CLUSTER)/bfd_cluster.lef: $(CLUSTER)/bfd_cluster_ss.lib ;

doc/images/bfd_cluster_route.png: $(CLUSTER)/6_final.odb flow/route_image.tcl
	mkdir -p $(@D)
	LEVEL=bfd_cluster BLOCK_VIEW=final IMAGE_WIDTH=3000 QT_QPA_PLATFORM=offscreen $(BACKEND_OPENROAD) flow/route_image.tcl > $(CLUSTER)/route_image.log 2>&1
	cp $(CLUSTER)/6_final.png $@
