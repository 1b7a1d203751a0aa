# Revision B by ECO on the routed revision A databases
#
# Each level's revision B is built in build/LEVEL_eco/ from that level's final revision A database, which
# ENGINE_ECO_START and CLUSTER_ECO_START may name elsewhere. The floorplan, pins, macros, grid and clock tree are
# taken as they are: the stages add and join cells, place the new ones, and route the nets that they touch.
ENGINE_ECO := $(BUILD)/bfd_engine_eco
CLUSTER_ECO := $(BUILD)/bfd_cluster_eco
ENGINE_ECO_START ?= $(ENGINE)/6_final.odb
CLUSTER_ECO_START ?= $(CLUSTER)/6_final.odb
ECO_OPENROAD := openroad -no_init -no_splash -exit -threads 4

.PHONY: engine-eco-revb engine-eco-timing engine-eco-views cluster-eco-revb cluster-eco-timing cluster-eco-views \
    eco-revb eco-checks

engine-eco-revb: $(ENGINE_ECO)/6_final.gds
engine-eco-timing: $(ENGINE_ECO)/6_timing_func_ss.setup.rpt $(ENGINE_ECO)/6_timing_func_ff.setup.rpt \
    $(ENGINE_ECO)/6_timing_shift_ss.setup.rpt $(ENGINE_ECO)/6_timing_shift_ff.setup.rpt
engine-eco-views: $(ENGINE_ECO)/bfd_engine_ss.lib $(ENGINE_ECO)/bfd_engine_ff.lib $(ENGINE_ECO)/bfd_engine_tt.lib
cluster-eco-revb: $(CLUSTER_ECO)/6_final.gds
cluster-eco-timing: $(CLUSTER_ECO)/6_timing_func_ss.setup.rpt $(CLUSTER_ECO)/6_timing_func_ff.setup.rpt \
    $(CLUSTER_ECO)/6_timing_shift_ss.setup.rpt $(CLUSTER_ECO)/6_timing_shift_ff.setup.rpt
cluster-eco-views: $(CLUSTER_ECO)/bfd_cluster_ss.lib $(CLUSTER_ECO)/bfd_cluster_ff.lib $(CLUSTER_ECO)/bfd_cluster_tt.lib
eco-revb: engine-eco-timing engine-eco-views cluster-eco-timing cluster-eco-views

# the patched sources, made together
$(REVB)/rtl/%.v: $(REVB)/rtl.done ;

# Revision B synthesis, the netlist that the equivalence check holds each ECO to
$(eval $(call stage,bfd_engine_eco,1_synth,1_synth.v,\
    $(call sources,bfd_engine_eco) $(ENGINE_ECO)/1_synth.design.txt flow/synth.tcl \
    $(call SETTINGS,bfd_engine_eco,synth) flow/settings/bfd_engine/synth.tcl flow/settings/bfd_engine/design.tcl $(KIT),\
    SOURCES="$(call sources,bfd_engine_eco)" $(YOSYS) -c flow/synth.tcl))
$(eval $(call stage,bfd_cluster_eco,1_synth,1_synth.v,\
    $(call sources,bfd_cluster_eco) $(CLUSTER_ECO)/1_synth.design.txt flow/synth.tcl \
    $(call SETTINGS,bfd_cluster_eco,synth) flow/settings/bfd_cluster/synth.tcl flow/settings/bfd_cluster/design.tcl \
    $(KIT),\
    SOURCES="$(call sources,bfd_cluster_eco)" $(YOSYS) -c flow/synth.tcl))

# engine: the change, placement of the new cells and global route of the touched nets; then the detailed route of
# the touched nets alone, in a scratch session, spliced back into the edited database
ECO_ROUTE_SCRIPTS = flow/eco_route.tcl flow/eco_wire.tcl flow/eco_route_setup.tcl flow/eco_scratch_route.tcl flow/eco_route_check.tcl flow/droute.tcl
ENGINE_ECO_SETTINGS = $(foreach name,design route eco,flow/settings/bfd_engine_eco/$(name).tcl) \
    flow/settings/bfd_engine/design.tcl flow/settings/bfd_engine/route.tcl
$(eval $(call stage,bfd_engine_eco,7_edit,7_edit.odb,\
    $(ENGINE_ECO_START) flow/eco_revb.tcl flow/eco_netlist.tcl flow/eco_engine.tcl $(ENGINE_ECO_SETTINGS),\
    ECO_START=$(ENGINE_ECO_START) $(ECO_OPENROAD) flow/eco_revb.tcl))
$(eval $(call stage,bfd_engine_eco,7_route,7_route.odb,\
    $(ENGINE_ECO)/7_edit.odb $(ECO_ROUTE_SCRIPTS) $(ENGINE_ECO_SETTINGS),\
    $(ECO_OPENROAD) flow/eco_route.tcl))

# engine: fill, final database, GDS and netlist, parasitics, timing and views, as for revision A
$(eval $(call stage,bfd_engine_eco,6_final,6_final.gds,\
    $(ENGINE_ECO)/7_route.odb flow/finish.tcl $(ENGINE_ECO_SETTINGS),\
    FINISH_DATABASE=7_route.odb $(ECO_OPENROAD) flow/finish.tcl))
$(ENGINE_ECO)/6_final.odb $(ENGINE_ECO)/6_final.def $(ENGINE_ECO)/6_final.v: $(ENGINE_ECO)/6_final.gds ;
$(eval $(call stage,bfd_engine_eco,6_spef,6_final.spef,\
    $(ENGINE_ECO)/6_final.odb flow/extract.tcl $(ENGINE_ECO_SETTINGS),\
    $(ECO_OPENROAD) flow/extract.tcl))
ENGINE_ECO_TIMING = $(ENGINE_ECO)/6_final.odb $(ENGINE_ECO)/6_final.spef flow/timing.tcl constraints/bfd_engine.$(1).sdc \
    $(call CORNERS_OPEN,bfd_engine_eco) $(ENGINE_ECO_SETTINGS)
$(foreach mode,func shift,$(foreach corner,ss ff,$(eval $(call stage,bfd_engine_eco,6_timing_$(mode)_$(corner),6_timing_$(mode)_$(corner).setup.rpt,\
    $(call ENGINE_ECO_TIMING,$(mode)),CORNER=$(corner) MODE=$(mode) $(ECO_OPENROAD) flow/timing.tcl))))
ENGINE_ECO_VIEWS = $(ENGINE_ECO)/6_final.odb $(ENGINE_ECO)/6_final.spef flow/abstract.tcl \
    $(call CORNERS_OPEN,bfd_engine_eco) $(ENGINE_ECO_SETTINGS)
$(foreach corner,ss ff tt,$(eval $(call stage,bfd_engine_eco,6_views_$(corner),bfd_engine_$(corner).lib,\
    $(ENGINE_ECO_VIEWS),CORNER=$(corner) $(ECO_OPENROAD) flow/abstract.tcl)))
$(ENGINE_ECO)/bfd_engine.lef: $(ENGINE_ECO)/bfd_engine_ss.lib ;

# The cluster's revision B holds the engine's. The flow's scripts read a hardened block's views and layout from
# build/NAME/, so the cluster's stages run in a tree of links in which build/bfd_engine is the engine's revision B
# and build/bfd_cluster_eco is this level's own folder.
CLUSTER_ECO_TREE := $(CLUSTER_ECO)/tree
CLUSTER_ECO_IN_TREE = env -C $(CLUSTER_ECO_TREE)
$(CLUSTER_ECO_TREE)/links.txt:
	mkdir -p $(CLUSTER_ECO_TREE)/build
	ln -sfn $(CURDIR)/flow $(CLUSTER_ECO_TREE)/flow
	ln -sfn $(CURDIR)/constraints $(CLUSTER_ECO_TREE)/constraints
	ln -sfn $(abspath $(BUILD))/kit $(CLUSTER_ECO_TREE)/build/kit
	ln -sfn $(abspath $(CLUSTER_ECO)) $(CLUSTER_ECO_TREE)/build/bfd_cluster_eco
	ln -sfn $(abspath $(ENGINE_ECO)) $(CLUSTER_ECO_TREE)/build/bfd_engine
	for link in flow constraints build/kit build/bfd_cluster_eco build/bfd_engine; do \
	    echo "$$link -> $$(readlink $(CLUSTER_ECO_TREE)/$$link)"; \
	done > $@

# The cluster's database keeps the engine's revision A abstract, so revision B's must equal it from MACRO on.
$(ENGINE_ECO)/views_match.txt: $(dir $(ENGINE_ECO_START))bfd_engine.lef $(ENGINE_ECO)/bfd_engine.lef
	grep -q '^MACRO' $(ENGINE_ECO)/bfd_engine.lef || { echo "no MACRO in the revision B abstract"; exit 1; }
	diff <(sed -n '/^MACRO/,$$p' $<) <(sed -n '/^MACRO/,$$p' $(ENGINE_ECO)/bfd_engine.lef) > $@.new \
	    || { head -20 $@.new; echo "the engine's revision A and B abstracts differ"; exit 1; }
	echo "the engine's revision A and B abstracts are identical from MACRO on" > $@
	rm -f $@.new

CLUSTER_ECO_ENGINE = $(ENGINE_ECO)/bfd_engine.lef $(ENGINE_ECO)/bfd_engine_ss.lib $(ENGINE_ECO)/bfd_engine_ff.lib \
    $(ENGINE_ECO)/bfd_engine_tt.lib $(ENGINE_ECO)/views_match.txt $(CLUSTER_ECO_TREE)/links.txt
CLUSTER_ECO_SETTINGS = $(foreach name,design route eco,flow/settings/bfd_cluster_eco/$(name).tcl) \
    flow/settings/bfd_cluster/design.tcl flow/settings/bfd_cluster/route.tcl
$(eval $(call stage,bfd_cluster_eco,7_edit,7_edit.odb,\
    $(CLUSTER_ECO_START) flow/eco_revb.tcl flow/eco_netlist.tcl flow/eco_cluster.tcl $(CLUSTER_ECO_SETTINGS) \
    $(CLUSTER_ECO_TREE)/links.txt,\
    ECO_START=$(abspath $(CLUSTER_ECO_START)) $(CLUSTER_ECO_IN_TREE) $(ECO_OPENROAD) flow/eco_revb.tcl))
$(eval $(call stage,bfd_cluster_eco,7_route,7_route.odb,\
    $(CLUSTER_ECO)/7_edit.odb $(ECO_ROUTE_SCRIPTS) $(CLUSTER_ECO_ENGINE) $(CLUSTER_ECO_SETTINGS),\
    $(CLUSTER_ECO_IN_TREE) $(ECO_OPENROAD) flow/eco_route.tcl))
# The nets of the markers that the touched-net route's last check finds with its routed nets, clock leaf nets
# included, and held nets across a new cell, routed again together in one more scratch route (flow/eco_markers.tcl),
# as after revision A's hold ECO.
$(eval $(call stage,bfd_cluster_eco,7_mark,7_mark.odb,\
    $(CLUSTER_ECO)/7_route.odb flow/eco_markers.tcl $(ECO_ROUTE_SCRIPTS) $(CLUSTER_ECO_ENGINE) $(CLUSTER_ECO_SETTINGS) \
    flow/settings/bfd_cluster_eco/eco_markers.tcl,\
    ECO_MARKERS_INPUT=7_route ECO_MARKERS_PLACED=7_edit ECO_MARKERS_STAGE=7_mark $(CLUSTER_ECO_IN_TREE) $(ECO_OPENROAD) \
    flow/eco_markers.tcl))
# The nets of the markers that 7_mark's own last check finds with its routed nets routed again together once more
# (flow/eco_markers.tcl on 7_mark), as 5_mark2 does for revision A: 7_mark's route releases held signal nets to its
# later rounds but never a held clock net, and its last check left one corner spacing between a routed net and a
# clock leaf net that it held. The final layout is made from it.
$(eval $(call stage,bfd_cluster_eco,7_mark2,7_mark2.odb,\
    $(CLUSTER_ECO)/7_mark.odb flow/eco_markers.tcl $(ECO_ROUTE_SCRIPTS) $(CLUSTER_ECO_ENGINE) $(CLUSTER_ECO_SETTINGS) \
    flow/settings/bfd_cluster_eco/eco_markers.tcl,\
    ECO_MARKERS_INPUT=7_mark ECO_MARKERS_STAGE=7_mark2 $(CLUSTER_ECO_IN_TREE) $(ECO_OPENROAD) flow/eco_markers.tcl))
CLUSTER_ECO_FINISH_INPUT ?= 7_mark2
$(eval $(call stage,bfd_cluster_eco,6_final,6_final.gds,\
    $(CLUSTER_ECO)/$(CLUSTER_ECO_FINISH_INPUT).odb $(ENGINE_ECO)/6_final.gds flow/finish.tcl $(CLUSTER_ECO_ENGINE) \
    $(CLUSTER_ECO_SETTINGS),\
    FINISH_DATABASE=$(CLUSTER_ECO_FINISH_INPUT).odb $(CLUSTER_ECO_IN_TREE) $(ECO_OPENROAD) flow/finish.tcl))
$(CLUSTER_ECO)/6_final.odb $(CLUSTER_ECO)/6_final.def $(CLUSTER_ECO)/6_final.v: $(CLUSTER_ECO)/6_final.gds ;
$(eval $(call stage,bfd_cluster_eco,6_spef,6_final.spef,\
    $(CLUSTER_ECO)/6_final.odb flow/extract.tcl $(CLUSTER_ECO_ENGINE) $(CLUSTER_ECO_SETTINGS),\
    $(CLUSTER_ECO_IN_TREE) $(ECO_OPENROAD) flow/extract.tcl))
CLUSTER_ECO_TIMING = $(CLUSTER_ECO)/6_final.odb $(CLUSTER_ECO)/6_final.spef flow/timing.tcl \
    constraints/bfd_cluster.$(1).sdc $(CLUSTER_ECO_ENGINE) $(call CORNERS_OPEN,bfd_cluster_eco) $(CLUSTER_ECO_SETTINGS)
$(foreach mode,func shift,$(foreach corner,ss ff,$(eval $(call stage,bfd_cluster_eco,6_timing_$(mode)_$(corner),6_timing_$(mode)_$(corner).setup.rpt,\
    $(call CLUSTER_ECO_TIMING,$(mode)),CORNER=$(corner) MODE=$(mode) $(CLUSTER_ECO_IN_TREE) $(ECO_OPENROAD) flow/timing.tcl))))
CLUSTER_ECO_VIEWS = $(CLUSTER_ECO)/6_final.odb $(CLUSTER_ECO)/6_final.spef flow/abstract.tcl $(CLUSTER_ECO_ENGINE) \
    $(call CORNERS_OPEN,bfd_cluster_eco) $(CLUSTER_ECO_SETTINGS)
$(foreach corner,ss ff tt,$(eval $(call stage,bfd_cluster_eco,6_views_$(corner),bfd_cluster_$(corner).lib,\
    $(CLUSTER_ECO_VIEWS),CORNER=$(corner) $(CLUSTER_ECO_IN_TREE) $(ECO_OPENROAD) flow/abstract.tcl)))
$(CLUSTER_ECO)/bfd_cluster.lef: $(CLUSTER_ECO)/bfd_cluster_ss.lib ;

# The route's own checks must each fail once on a damaged splice of the engine's last scratch route: a stub added to
# an untouched net, and a touched net written again without one of its vias down to a pin.
.PHONY: engine-eco-route-test
engine-eco-route-test: $(ENGINE_ECO)/7_route.odb flow/eco_route_break.tcl
	@for damage in held open; do \
	    if ECO_ROUTE_BREAK=$$damage LEVEL=bfd_engine_eco $(ECO_OPENROAD) flow/eco_route.tcl \
	            > $(ENGINE_ECO)/7_route.$$damage.log 2>&1; then \
	        echo "TEST eco route, $$damage damaged: passed, so it sees nothing"; exit 1; \
	    fi; \
	    grep -E '^FAIL' $(ENGINE_ECO)/7_route.$$damage.log | sed "s/^/TEST eco route, $$damage damaged: /"; \
	    grep -q '^FAIL' $(ENGINE_ECO)/7_route.$$damage.log \
	        || { echo "TEST eco route, $$damage damaged: stopped without a check's failure"; exit 1; }; \
	done

# Own checks of each revision B layout against its start: the grid's wires and vias and the clock tree's cells and
# places unchanged, each new flip-flop on a leaf of that tree and in a chain, and the scan shift through every chain.
.PHONY: engine-eco-checks cluster-eco-checks engine-eco-checks-test
engine-eco-checks: $(ENGINE_ECO)/6_final.odb
	LEVEL=bfd_engine_eco ECO_START=$(ENGINE_ECO_START) $(ECO_OPENROAD) flow/eco_check.tcl 2>&1 \
	    | tee $(ENGINE_ECO)/eco_check.log | grep -E '^(==|PASS|FAIL|  )'
	python3 scripts/scan_shift.py --level bfd_engine --revision B
cluster-eco-checks: $(CLUSTER_ECO)/6_final.odb $(ENGINE_ECO)/6_final.v
	LEVEL=bfd_cluster_eco ECO_START=$(abspath $(CLUSTER_ECO_START)) $(CLUSTER_ECO_IN_TREE) $(ECO_OPENROAD) \
	    flow/eco_check.tcl 2>&1 | tee $(CLUSTER_ECO)/eco_check.log | grep -E '^(==|PASS|FAIL|  )'
	python3 scripts/scan_shift.py --level bfd_cluster --revision B
eco-checks: engine-eco-checks cluster-eco-checks

# Each check must fail on a damaged copy of the engine's revision B: a supply via gone, a clock buffer moved one
# site, a register taken off its leaf, the new flip-flop on a clock net of its own, and its scan input cut.
engine-eco-checks-test: $(ENGINE_ECO)/6_final.odb
	@for damage in grid clock sink leaf chain; do \
	    if LEVEL=bfd_engine_eco ECO_START=$(ENGINE_ECO_START) ECO_CHECK_BREAK=$$damage $(ECO_OPENROAD) \
	            flow/eco_check.tcl > $(ENGINE_ECO)/eco_check.$$damage.log 2>&1; then \
	        echo "TEST eco check, $$damage damaged: passed, so it sees nothing"; exit 1; \
	    fi; \
	    grep -E '^FAIL' $(ENGINE_ECO)/eco_check.$$damage.log | sed "s/^/TEST eco check, $$damage damaged: /"; \
	done
	@if python3 scripts/scan_shift.py --level bfd_engine --revision B --break-flop u_sequencer.early_stop_off_reg \
	        > $(ENGINE_ECO)/scan_shift.break.log 2>&1; then \
	    echo "TEST scan shift with the new flip-flop's scan input cut: passed, so it sees nothing"; exit 1; \
	fi
	@grep -E 'FAIL' $(ENGINE_ECO)/scan_shift.break.log | sed 's/^/TEST scan shift, scan input cut: /'
