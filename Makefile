# -----------------------------------------------------------------------------
# Makefile : model, simulation, flows, sign-off and CI of Cloquet-PEC
# -----------------------------------------------------------------------------

PYTHON      ?= python3
SIGNOFF     ?= signoff
SIGNOFF_JOBS ?= 8
BUILD       := build

.DEFAULT_GOAL := help

include flow/flow.mk
-include flow/top.mk
include checks/function.mk
include checks/layout.mk
-include checks/timing.mk
include eco/eco.mk
include handoff/handoff.mk

.PHONY: help model cases cases-check sim signoff signoff-lane signoff-history signoff-top early ci checks
.PHONY: signoff-base signoff-eco signoff-lane-eco signoff-history-eco signoff-top-eco

help:
	@echo "model        reference model checks"
	@echo "cases        regenerate tests/cases from model/gen_cases.py"
	@echo "cases-check  regenerate into build/ and compare with tests/cases"
	@echo "sim          testbench runs on the RTL (signoff design and bench checks)"
	@echo "lane-place, history-place, top-place    flows through placement"
	@echo "early        signoff --early on every level"
	@echo "signoff      every level to GDS, every signoff check and the own checks"
	@echo "checks       the project's own checks (scan, four-state, loop, throughput, layout, timing)"
	@echo "ci           what CI runs"

# =============================================================================
# Model and cases
# =============================================================================

model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	diff -r -q tests/cases $(BUILD)/cases

# =============================================================================
# Simulation
# =============================================================================

sim:
	$(SIGNOFF) run signoff/pec_top.toml --only design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/sim

# =============================================================================
# Sign-off
# =============================================================================

# Each level's report lands in build/signoff/NAME, where the IR sum reads it
signoff-lane:
	$(SIGNOFF) run signoff/pec_lane.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/pec_lane

signoff-history:
	$(SIGNOFF) run signoff/pec_history.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/pec_history

signoff-top:
	$(SIGNOFF) run signoff/pec_top.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/pec_top

# The ECO revision's reports go to NAME_eco, where the hand-off and the
# own checks of that revision read them
signoff-lane-eco:
	$(SIGNOFF) run signoff/pec_lane_eco.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/pec_lane_eco

signoff-history-eco:
	$(SIGNOFF) run signoff/pec_history_eco.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/pec_history_eco

signoff-top-eco:
	$(SIGNOFF) run signoff/pec_top_eco.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/pec_top_eco

# The parasitics that sign-off extracts from a level's routed database,
# which its repair stage reads: a run of the parasitics check alone
parasitics-%:
	$(SIGNOFF) run signoff/$*.toml --only parasitics -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*

# Both revisions of every level from a clean checkout to GDS, then the
# command, the own checks and the hand-off views of each: the steps, their
# order side by side and their thread counts are in flow/signoff.sh. The
# partitions come first, because the top reads their views, and each level
# gets its repair on the routed database with the parasitics that sign-off
# extracted from it. The ECO revision is built on the base's final
# databases and judged even when the base misses, and the target fails if
# any step failed or any level did not pass. A step that ended on the same
# inputs (the tracked files' content) is not run again, so a make signoff
# that was stopped goes on from the step that it was in.
signoff:
	MAKE="$(MAKE)" bash flow/signoff.sh

# Hand-off views follow from the best routed databases, signed off or not
signoff-base:
	$(MAKE) -k signoff-lane signoff-history signoff-top checks handoff REVISION=base

# The top's ECO stage reads the ECO history's views, and its hold repair
# sign-off's parasitics of the ECO top. The ECO partitions are built at the
# thread counts that made the delivered ones (run 021).
SIGNOFF_ECO_CORES = FLOW_CORES=3 ROUTE_CORES=3
signoff-eco:
	$(MAKE) eco-lane $(SIGNOFF_ECO_CORES)
	$(MAKE) eco-history $(SIGNOFF_ECO_CORES)
	$(MAKE) eco-history-views
	$(MAKE) eco-top TOP_CORES=4
	$(MAKE) parasitics-pec_top_eco SIGNOFF_JOBS=4
	$(MAKE) eco-top-fix TOP_CORES=4 TOP_ROUTE_CORES=8
	$(MAKE) -k signoff-lane-eco signoff-history-eco signoff-top-eco checks handoff REVISION=eco

# The own checks run whole, and the target fails if any of them failed
checks:
	$(MAKE) -k check-function check-layout check-timing

LANE_PLACED   = $(BUILD)/flow/pec_lane/results/asap7/pec_lane/base/3_place.odb
HISTORY_SYNTH = $(BUILD)/flow/pec_history/results/asap7/pec_history/base/1_2_yosys.v
TOP_SYNTH     = $(BUILD)/flow/pec_top/results/asap7/pec_top/base/1_2_yosys.v

early:
	$(SIGNOFF) run signoff/pec_lane.toml --early $(LANE_PLACED) --out $(BUILD)/signoff/early_lane
	$(SIGNOFF) run signoff/pec_history.toml --early $(HISTORY_SYNTH) --out $(BUILD)/signoff/early_history
	$(SIGNOFF) run signoff/pec_top.toml --early $(TOP_SYNTH) --out $(BUILD)/signoff/early_top

# =============================================================================
# Continuous integration
# =============================================================================

ci:
	bash .ci/run
