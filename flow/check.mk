# Checks run on every landing
#
# The model's self-test, the sign-off command's function checks at both levels, the four-state simulation of both
# revisions, the engine's flow through global placement with its floorplan and scan targets, and the early constraint
# checks at both levels. Each sign-off run writes to a folder of its own.
SIGNOFF_JOBS ?= 8
CHECK := $(BUILD)/check

# Three lanes run side by side and share CHECK_THREADS threads. The cluster's function run, the longest check, has a
# lane of its own. The engine's function run, the model's self-test, the four-state simulations of revisions A and B
# and the cluster's early run take the second lane, and the engine's flow, its targets, its early run and the
# placement checks' test the third.
# Each of these two lanes gets a quarter of the threads (one below eight), and the cluster's run the rest. Order-only
# prerequisites keep each lane in order, and make -j 3 runs three jobs at most, so no more than CHECK_THREADS threads
# are busy. The four-state simulations and the copy of revision B's RTL that they read use one thread.
CHECK_THREADS ?= 8
LANE_JOBS := $(shell echo $$(( $(CHECK_THREADS) >= 8 ? $(CHECK_THREADS) / 4 : 1 )))
CLUSTER_JOBS := $(shell echo $$(( $(CHECK_THREADS) - 2 * $(LANE_JOBS) )))
ifneq ($(shell test $(CHECK_THREADS) -ge 3 && echo enough),enough)
    $(error CHECK_THREADS must be 3 or more, one for each lane)
endif

FUNCTION_CHECKS := lock,design,bench,coverage,mutants

# $(call timed,NAME,COMMAND) runs one check, with its name before each line that it prints, and prints its time
timed = @echo "== $(1)"; start=$$(date +%s); { $(2); } 2>&1 | sed -u 's/^/[$(1)] /' || { echo "== $(1) FAILED"; exit 1; }; \
    echo "== $(1) done in $$(( $$(date +%s) - start )) s"

.PHONY: check check-lanes check-model check-function check-function-engine check-function-cluster check-four-state \
    check-four-state-revb four-state-test check-engine-flow check-targets check-early check-early-engine \
    check-early-cluster

check:
	@echo "== checks in three lanes on $(CHECK_THREADS) threads: $(CLUSTER_JOBS) for the cluster's function run, $(LANE_JOBS) for each other lane"
	@start=$$(date +%s); $(MAKE) -j 3 check-lanes && echo "== all checks passed in $$(( $$(date +%s) - start )) s"

check-lanes: check-function-cluster check-function-engine check-engine-flow check-model check-four-state \
    check-four-state-revb check-targets check-early check-test

# lane 1
check-function-cluster:
	$(call timed,$@,signoff run signoff/bfd_cluster.toml --only $(FUNCTION_CHECKS) -j $(CLUSTER_JOBS) \
	    --out $(CHECK)/cluster_function)

# lane 2
check-function-engine:
	$(call timed,$@,signoff run signoff/bfd_engine.toml --only $(FUNCTION_CHECKS) -j $(LANE_JOBS) \
	    --out $(CHECK)/engine_function)

check-model: | check-function-engine
	$(call timed,$@,python3 model/test_model.py)

check-four-state: | check-model
	$(call timed,$@,python3 scripts/four_state.py)

check-four-state-revb: revb-rtl | check-four-state
	$(call timed,$@,python3 scripts/four_state.py --revision B)

check-early-cluster: $(CLUSTER)/1_synth_rtl.v | check-four-state-revb
	$(call timed,$@,signoff run signoff/bfd_cluster.toml --early $(CLUSTER)/1_synth_rtl.v -j $(LANE_JOBS) \
	    --out $(CHECK)/cluster_early)

# lane 3
check-engine-flow check-targets check-early-engine check-test: \
    OPENROAD = openroad -no_init -no_splash -exit -threads $(LANE_JOBS)

check-engine-flow: $(ENGINE)/3_gpl.odb

check-targets: $(ENGINE)/3_gpl.odb
	$(call timed,$@,LEVEL=bfd_engine DATABASE=3_gpl.odb $(OPENROAD) flow/check_targets.tcl)

check-early-engine: $(ENGINE)/3_gpl.odb | check-targets
	$(call timed,$@,signoff run signoff/bfd_engine.toml --early $(ENGINE)/3_gpl.odb -j $(LANE_JOBS) \
	    --out $(CHECK)/engine_early)

# the placement checks' test (Makefile), each check seen to fail on a broken copy of the placed engine
check-test: | check-early-engine

check-function: check-function-engine check-function-cluster
check-early: check-early-engine check-early-cluster

# Run by hand, outside the lanes. The four-state simulation must fail on each level's broken copy in both revisions;
# an error, such as a missing source, does not count as that failure.
four-state-test: revb-rtl
	@mkdir -p $(CHECK)
	@for revision in A B; do \
	    for level in bfd_engine bfd_cluster; do \
	        log=$(CHECK)/four_state_break_$${level}_$$revision.log; \
	        label="TEST four-state $$level revision $$revision, reset removed"; \
	        if python3 scripts/four_state.py --revision $$revision --level $$level --break > $$log 2>&1; then \
	            echo "$$label: passed, so it sees nothing"; exit 1; \
	        fi; \
	        grep -q '^four_state .*: FAIL' $$log || { echo "$$label: stopped without a verdict, see $$log"; exit 1; }; \
	        grep '^four_state ' $$log | sed "s/^four_state [^:]*: /$$label: /"; \
	    done; \
	done
