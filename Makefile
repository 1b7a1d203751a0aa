# DOGWOOD-BFD implementation flow
#
# Each stage writes one file under build/LEVEL/. A stage runs again only when the content of one of its inputs
# changes: its checksum file (STAGE.sum) is rewritten only then, and the stage depends on that file alone.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD := build
PLATFORM := $(FLOW_HOME)/platforms/asap7
OPENROAD := openroad -no_init -no_splash -exit -threads 8
# ABC's worker threads return their results in the order they finish: one thread, so that the mapping repeats.
YOSYS := TMPDIR=/tmp YOSYS_MAX_THREADS=1 yosys

# Each level's sources as its design description lists them.
sources = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
KIT := $(BUILD)/kit/lib/kit.sum
ENGINE := $(BUILD)/bfd_engine
CLUSTER := $(BUILD)/bfd_cluster

.PHONY: all engine cluster synth place images check-flow check-test clean-engine clean-cluster FORCE
.DELETE_ON_ERROR:

all: engine cluster
engine: $(ENGINE)/3_place.odb
cluster: $(CLUSTER)/3_place.odb
synth: $(ENGINE)/1_synth.v $(CLUSTER)/1_synth.v $(CLUSTER)/1_synth_rtl.v
place: engine cluster
images: doc/images/bfd_engine_place.png doc/images/bfd_cluster_place.png

# Kit libraries for the slow, typical and fast corners, unpacked once.
$(KIT):
	mkdir -p $(@D)
	for lib in $(PLATFORM)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_{SS,TT,FF}_nldm_*; do \
	    name=$$(basename $$lib .gz); \
	    if [[ $$lib == *.gz ]]; then gunzip -c $$lib > $(@D)/$$name; else cp $$lib $(@D)/$$name; fi; \
	done
	sha256sum $(@D)/*.lib > $@

# The top and file list of a level's design description, the only part of it that synthesis reads
$(BUILD)/%/1_synth.design.txt: designs/%.json FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d["top"]); print("\n".join(d["files"]))' $< > $@

# $(call stage,LEVEL,STAGE,OUTPUT,INPUTS,COMMAND)
define stage
$(BUILD)/$(1)/$(2).sum: $(4) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(4) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/$(3): $(BUILD)/$(1)/$(2).sum
	@echo "== $(1) $(2)"
	@start=$$$$(date +%s); \
	LEVEL=$(1) $(5) > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	echo "$(2) $$$$seconds" >> $(BUILD)/$(1)/times.txt; \
	echo "== $(1) $(2) done in $$$$seconds s"
endef

SETTINGS = flow/settings/$(1)/design.tcl flow/settings/$(1)/$(2).tcl
OPEN = flow/open.tcl flow/settings/$(1)/design.tcl constraints/$(1).flow.sdc constraints/$(1).func.sdc $(KIT)

# engine
$(eval $(call stage,bfd_engine,1_synth,1_synth.v,\
    $(call sources,bfd_engine) $(ENGINE)/1_synth.design.txt flow/synth.tcl $(call SETTINGS,bfd_engine,synth) $(KIT),\
    SOURCES="$(call sources,bfd_engine)" $(YOSYS) -c flow/synth.tcl))
$(eval $(call stage,bfd_engine,2_floorplan,2_floorplan.odb,\
    $(ENGINE)/1_synth.v flow/floorplan_engine.tcl $(call SETTINGS,bfd_engine,floorplan) $(call OPEN,bfd_engine),\
    $$(OPENROAD) flow/floorplan_engine.tcl))
$(eval $(call stage,bfd_engine,2_pdn,2_pdn.odb,\
    $(ENGINE)/2_floorplan.odb flow/pdn_engine.tcl $(call SETTINGS,bfd_engine,pdn) $(call OPEN,bfd_engine),\
    $$(OPENROAD) flow/pdn_engine.tcl))
$(eval $(call stage,bfd_engine,3_scan,3_scan.odb,\
    $(ENGINE)/2_pdn.odb flow/scan.tcl flow/chains.tcl $(call SETTINGS,bfd_engine,place) $(call OPEN,bfd_engine),\
    $$(OPENROAD) flow/scan.tcl))
$(eval $(call stage,bfd_engine,3_gpl,3_gpl.odb,\
    $(ENGINE)/3_scan.odb flow/global_place.tcl flow/chains.tcl flow/checks.tcl flow/fences.tcl \
    flow/settings/bfd_engine/floorplan.tcl \
    $(call SETTINGS,bfd_engine,place) $(call OPEN,bfd_engine),\
    $$(OPENROAD) flow/global_place.tcl))
$(eval $(call stage,bfd_engine,3_place,3_place.odb,\
    $(ENGINE)/3_gpl.odb flow/place.tcl flow/spares.tcl flow/settings/bfd_engine/spares.tcl flow/fences.tcl \
    $(call SETTINGS,bfd_engine,place) $(call OPEN,bfd_engine),\
    $$(OPENROAD) flow/place.tcl))
# views of the placed engine, which the cluster is placed with until the routed engine's exist
$(eval $(call stage,bfd_engine,3_views,3_place.lef,\
    $(ENGINE)/3_place.odb flow/views.tcl $(call OPEN,bfd_engine),\
    $$(OPENROAD) flow/views.tcl))

# cluster
# The cluster's layout is placed and routed from its RTL with the patches of CLUSTER_BASE_PATCHES reversed, in a
# copy under build/base/rtl/: the changes since that layout reach it by ECO (flow/settings/bfd_cluster/eco.tcl). Its
# netlist is 1_synth.v. The synthesis of rtl/ as it stands, 1_synth_rtl.v, is the netlist that sign-off holds the
# layout to. With no patch listed the two are the same.
BASE := $(BUILD)/base
CLUSTER_BASE_PATCHES := eco/cluster_layout_base.patch
cluster_base_sources = $(patsubst rtl/%,$(BASE)/rtl/%,$(call sources,bfd_cluster))
$(BASE)/rtl/%.v: $(BASE)/rtl.done ;
$(BASE)/rtl.done: $(wildcard rtl/*.v rtl/macros/*.v) $(CLUSTER_BASE_PATCHES)
	rm -rf $(BASE)/rtl $@
	mkdir -p $(BASE)
	cp -r rtl $(BASE)/rtl
	@for file in $(CLUSTER_BASE_PATCHES); do \
	    echo "== base reversing $$file"; \
	    log=$$(patch -p1 -d $(BASE) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$file 2>&1); \
	    status=$$?; \
	    echo "$$log"; \
	    if [ $$status -ne 0 ] || echo "$$log" | grep -q '^Hunk'; then \
	        echo "== base $$file does not apply cleanly to rtl/"; \
	        rm -rf $(BASE)/rtl; \
	        exit 1; \
	    fi; \
	done
	touch $@
$(eval $(call stage,bfd_cluster,1_synth,1_synth.v,\
    $(cluster_base_sources) $(CLUSTER)/1_synth.design.txt flow/synth.tcl $(call SETTINGS,bfd_cluster,synth) $(KIT),\
    SOURCES="$(cluster_base_sources)" $(YOSYS) -c flow/synth.tcl))
$(eval $(call stage,bfd_cluster,1_synth_rtl,1_synth_rtl.v,\
    $(call sources,bfd_cluster) $(CLUSTER)/1_synth.design.txt flow/synth.tcl $(call SETTINGS,bfd_cluster,synth) $(KIT),\
    SYNTH_NAME=1_synth_rtl SOURCES="$(call sources,bfd_cluster)" $(YOSYS) -c flow/synth.tcl))
$(eval $(call stage,bfd_cluster,2_floorplan,2_floorplan.odb,\
    $(CLUSTER)/1_synth.v $(ENGINE)/bfd_engine_grt.lef $(ENGINE)/bfd_engine_grt_ss.lib flow/floorplan_cluster.tcl \
    $(call SETTINGS,bfd_cluster,floorplan) $(call OPEN,bfd_cluster),\
    $$(OPENROAD) flow/floorplan_cluster.tcl))
$(eval $(call stage,bfd_cluster,2_pdn,2_pdn.odb,\
    $(CLUSTER)/2_floorplan.odb flow/pdn_cluster.tcl $(call SETTINGS,bfd_cluster,pdn) $(call OPEN,bfd_cluster),\
    $$(OPENROAD) flow/pdn_cluster.tcl))
$(eval $(call stage,bfd_cluster,3_scan,3_scan.odb,\
    $(CLUSTER)/2_pdn.odb flow/scan.tcl flow/chains.tcl $(call SETTINGS,bfd_cluster,place) $(call OPEN,bfd_cluster),\
    $$(OPENROAD) flow/scan.tcl))
$(eval $(call stage,bfd_cluster,3_gpl,3_gpl.odb,\
    $(CLUSTER)/3_scan.odb flow/global_place.tcl flow/chains.tcl flow/checks.tcl flow/fences.tcl \
    flow/settings/bfd_cluster/floorplan.tcl \
    $(call SETTINGS,bfd_cluster,place) $(call OPEN,bfd_cluster),\
    $$(OPENROAD) flow/global_place.tcl))
$(eval $(call stage,bfd_cluster,3_place,3_place.odb,\
    $(CLUSTER)/3_gpl.odb flow/place.tcl flow/spares.tcl flow/settings/bfd_cluster/spares.tcl flow/fences.tcl \
    $(call SETTINGS,bfd_cluster,place) $(call OPEN,bfd_cluster),\
    $$(OPENROAD) flow/place.tcl))

# The flow's part of CI: the engine through global placement, whose stage fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply, and the test of those checks.
check-flow: $(ENGINE)/3_gpl.odb check-test

# The placement checks must each fail once on a broken copy of the placed engine.
check-test: $(ENGINE)/3_gpl.odb flow/checks_test.tcl flow/checks.tcl
	LEVEL=bfd_engine $(OPENROAD) flow/checks_test.tcl 2>&1 | tee $(ENGINE)/checks_test.log | grep -E '^TEST|passed,'

# placement pictures
doc/images/%_place.png: $(BUILD)/%/3_place.odb flow/image.tcl flow/png_palette.py
	mkdir -p $(@D)
	LEVEL=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $(BUILD)/$*/image.log 2>&1
	python3 flow/png_palette.py $(BUILD)/$*/3_place.png $@

clean-engine:
	rm -rf $(ENGINE)
clean-cluster:
	rm -rf $(CLUSTER)

FORCE:
include flow/backend.mk
include flow/check.mk
# revision B's build folders are named there, and the sign-off targets need them in their prerequisites
include flow/revb.mk
include flow/signoff.mk
include flow/handoff.mk
