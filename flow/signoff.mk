# Sign-off of both levels
#
# Builds every level to its final layout and views, runs the sign-off command on the engine and then on the
# cluster, each into a folder of its own, and then the project's own checks on the final netlists and layouts.
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff signoff-engine signoff-cluster signoff-own signoff-eco-engine signoff-eco-cluster signoff-eco-own

signoff: signoff-engine signoff-cluster signoff-own signoff-eco-engine signoff-eco-cluster signoff-eco-own
	@echo "== sign-off runs and own checks of both revisions done"

signoff-engine: engine-backend
	signoff run signoff/bfd_engine.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bfd_engine

# The cluster's run comes last, when nothing else runs, and its DRC windows take most of it: give it the machine.
CLUSTER_SIGNOFF_JOBS ?= 14

signoff-cluster: cluster-backend $(CLUSTER)/1_synth_rtl.v signoff-engine
	signoff run signoff/bfd_cluster.toml -j $(CLUSTER_SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bfd_cluster

# the project's own checks: four-state simulation, scan shift, flat timing of the cluster with its engines' final
# netlist and parasitics, and the floorplan targets
signoff-own: engine-backend cluster-backend
	python3 scripts/flat_timing.py --jobs 2 --threads 4
	python3 scripts/four_state.py
	python3 scripts/scan_shift.py --level bfd_engine
	python3 scripts/scan_shift.py --level bfd_cluster
	LEVEL=bfd_engine DATABASE=6_final.odb $(OPENROAD) flow/check_targets.tcl
	LEVEL=bfd_cluster BLOCK_VIEW=final DATABASE=6_final.odb $(OPENROAD) flow/check_targets.tcl

# revision B: the ECO stages on the final revision A layouts, their sign-off runs and own checks; the sign-off runs
# also read revision B's synthesis netlist (size, equivalence and gate simulation) and its benches (build/revb/tb)
signoff-eco-engine: engine-eco-timing engine-eco-views $(ENGINE_ECO)/1_synth.v revb-bench signoff-engine
	signoff run signoff/bfd_engine_eco.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bfd_engine_eco

signoff-eco-cluster: cluster-eco-timing cluster-eco-views $(CLUSTER_ECO)/1_synth.v revb-bench signoff-cluster \
    signoff-eco-engine
	signoff run signoff/bfd_cluster_eco.toml -j $(CLUSTER_SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bfd_cluster_eco

signoff-eco-own: eco-checks engine-eco-timing cluster-eco-timing revb-rtl
	python3 scripts/four_state.py --revision B
	python3 scripts/flat_timing.py --jobs 2 --threads 4 --out $(BUILD)/flat_timing_eco \
	    --engine-netlist $(ENGINE_ECO)/6_final.v --engine-spef $(ENGINE_ECO)/6_final.spef \
	    --cluster-netlist $(CLUSTER_ECO)/6_final.v --cluster-spef $(CLUSTER_ECO)/6_final.spef \
	    --constraints constraints/bfd_cluster_eco.{mode}.sdc
