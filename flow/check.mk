# Checks run on every landing
#
# The model's self-test, the sign-off command's function checks at both levels, the four-state simulation, the
# engine's flow through global placement with its floorplan and scan targets, and the early constraint checks at both
# levels. Each sign-off run writes to a folder of its own.
SIGNOFF_JOBS ?= 8
CHECK := $(BUILD)/check

.PHONY: check check-model check-function check-four-state check-engine-flow check-targets check-early

check: check-model check-function check-four-state check-engine-flow check-targets check-early
	@echo "== all checks passed"

check-model:
	python3 model/test_model.py

check-function:
	signoff run signoff/bfd_engine.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CHECK)/engine_function
	signoff run signoff/bfd_cluster.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CHECK)/cluster_function

check-four-state:
	python3 scripts/four_state.py

check-engine-flow: $(ENGINE)/3_gpl.odb

check-targets: $(ENGINE)/3_gpl.odb
	LEVEL=bfd_engine DATABASE=3_gpl.odb $(OPENROAD) flow/check_targets.tcl

check-early: $(ENGINE)/3_gpl.odb $(CLUSTER)/1_synth.v
	signoff run signoff/bfd_engine.toml --early $(ENGINE)/3_gpl.odb -j $(SIGNOFF_JOBS) --out $(CHECK)/engine_early
	signoff run signoff/bfd_cluster.toml --early $(CLUSTER)/1_synth.v -j $(SIGNOFF_JOBS) --out $(CHECK)/cluster_early
