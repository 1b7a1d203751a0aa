# Hand-off views of both levels and both revisions
#
# Most views are files that the levels' own stages write. The stages here add the constraints of each mode as read
# on the final layout, and the cluster's timing models without the driving cell that its constraints put on its
# clock ports in every session.
HANDOFF := $(BUILD)/handoff
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads 4

# $(call view_stage,LEVEL,STAGE,OUTPUT,INPUTS,COMMAND) is a stage whose inputs are hashed but never made, so that a
# missing final database stops it with the file's name instead of starting the long stages that write it.
define view_stage
$(BUILD)/$(1)/$(2).sum: FORCE
	@mkdir -p $$(@D)
	@for file in $(4); do \
	    [ -s $$$$file ] || { echo "== $(1) $(2): $$$$file is missing; run make $(HANDOFF_BUILDER_$(1))"; exit 1; }; \
	done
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

# the targets that build each level's final layout and views
HANDOFF_BUILDER_bfd_engine := engine-backend
HANDOFF_BUILDER_bfd_engine_eco := engine-eco-revb engine-eco-views
HANDOFF_BUILDER_bfd_cluster := cluster-backend
HANDOFF_BUILDER_bfd_cluster_eco := cluster-eco-revb cluster-eco-views

# the engine views that each cluster revision reads, by folder
HANDOFF_ENGINE_VIEWS = $(foreach corner,ss tt ff,$(1)/bfd_engine_$(corner).lib)
HANDOFF_FILES_bfd_engine := $(KIT)
HANDOFF_FILES_bfd_engine_eco := $(KIT)
HANDOFF_FILES_bfd_cluster := $(KIT) $(call HANDOFF_ENGINE_VIEWS,$(ENGINE))
HANDOFF_FILES_bfd_cluster_eco := $(KIT) $(call HANDOFF_ENGINE_VIEWS,$(ENGINE_ECO))
# The cluster reads the routed engine's views, and its revision B runs in its tree of links.
HANDOFF_RUN_bfd_cluster := BLOCK_VIEW=final
HANDOFF_RUN_bfd_cluster_eco := $(CLUSTER_ECO_IN_TREE)

# constraints of each mode, one session apiece
HANDOFF_SDC_INPUTS = $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef flow/handoff_sdc.tcl flow/corners.tcl \
    flow/settings/$(1)/design.tcl constraints/$(1).$(2).sdc $(HANDOFF_FILES_$(1))
$(foreach level,bfd_engine bfd_engine_eco bfd_cluster bfd_cluster_eco,$(foreach mode,func shift,$(eval $(call \
    view_stage,$(level),6_sdc_$(mode),handoff_$(mode).sdc,$(call HANDOFF_SDC_INPUTS,$(level),$(mode)),\
    MODE=$(mode) $(HANDOFF_RUN_$(level)) $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl))))

# the cluster's timing models, one corner a session
HANDOFF_VIEW_INPUTS = $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef flow/handoff_views.tcl flow/corners.tcl \
    flow/settings/$(1)/design.tcl constraints/$(1).flow.sdc constraints/$(1).func.sdc $(HANDOFF_FILES_$(1))
$(foreach level,bfd_cluster bfd_cluster_eco,$(foreach corner,ss tt ff,$(eval $(call \
    view_stage,$(level),6_handoff_$(corner),handoff_$(corner).lib,$(call HANDOFF_VIEW_INPUTS,$(level)),\
    CORNER=$(corner) $(HANDOFF_RUN_$(level)) $(HANDOFF_OPENROAD) flow/handoff_views.tcl))))

# The cluster's revision B runs in its tree of links, which the tree's own rule makes.
$(foreach stage,6_sdc_func 6_sdc_shift 6_handoff_ss 6_handoff_tt 6_handoff_ff,\
    $(eval $(CLUSTER_ECO)/$(stage).sum: $(CLUSTER_ECO_TREE)/links.txt))

# Collect each set. The views that the levels' own stages write are read as files, never made here: the script
# names any that is missing and the target that builds it.
.PHONY: handoff handoff-engine-a handoff-engine-b handoff-cluster-a handoff-cluster-b
handoff: handoff-engine-a handoff-engine-b handoff-cluster-a handoff-cluster-b
handoff-engine-a: $(HANDOFF)/bfd_engine/A/MANIFEST
handoff-engine-b: $(HANDOFF)/bfd_engine/B/MANIFEST
handoff-cluster-a: $(HANDOFF)/bfd_cluster/A/MANIFEST
handoff-cluster-b: $(HANDOFF)/bfd_cluster/B/MANIFEST

HANDOFF_MADE_bfd_engine = $(foreach mode,func shift,$(1)/handoff_$(mode).sdc)
HANDOFF_MADE_bfd_cluster = $(foreach mode,func shift,$(1)/handoff_$(mode).sdc) \
    $(foreach corner,ss tt ff,$(1)/handoff_$(corner).lib)
$(HANDOFF)/bfd_engine/A/MANIFEST: $(call HANDOFF_MADE_bfd_engine,$(ENGINE)) FORCE
	python3 scripts/handoff.py --build $(BUILD) --level bfd_engine --revision A
$(HANDOFF)/bfd_engine/B/MANIFEST: $(call HANDOFF_MADE_bfd_engine,$(ENGINE_ECO)) FORCE
	python3 scripts/handoff.py --build $(BUILD) --level bfd_engine --revision B
$(HANDOFF)/bfd_cluster/A/MANIFEST: $(call HANDOFF_MADE_bfd_cluster,$(CLUSTER)) FORCE
	python3 scripts/handoff.py --build $(BUILD) --level bfd_cluster --revision A
$(HANDOFF)/bfd_cluster/B/MANIFEST: $(call HANDOFF_MADE_bfd_cluster,$(CLUSTER_ECO)) FORCE
	python3 scripts/handoff.py --build $(BUILD) --level bfd_cluster --revision B
