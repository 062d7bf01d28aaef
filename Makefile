# ---------------------------------------------------------------------------
# Makefile : build, test and sign-off targets
# ---------------------------------------------------------------------------

.DEFAULT_GOAL := all

include flow/flow.mk
-include flow/backend.mk
-include flow/top.mk
include tools/sim.mk

PYTHON         ?= python3
SIGNOFF        ?= signoff
CI_OUT         ?= build/ci

# ===========================================================================
# Tests
# ===========================================================================

.PHONY: all lock test-model bench function early test-checks ci

all: flow-ci

lock:
	$(SIGNOFF) lock

# reference model, and the bench checked against it
test-model:
	$(PYTHON) -m pytest -q tests/test_model.py tests/test_bench_trace.py

# bench, coverage and mutants of the top level
bench:
	$(SIGNOFF) run signoff/l2mc.toml --only lock,design,bench --out $(CI_OUT)/bench

function:
	$(SIGNOFF) run signoff/l2mc.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

early: place-l2mc_lane place-l2mc_update synth-l2mc
	EARLY_OUT=$(CI_OUT)/early sh scripts/run_early.sh

# the project's own checks, each run once on a bad input
test-checks: place-l2mc_lane
	$(PYTHON) -m pytest -q tests/test_checks.py tests/test_reset_check.py

ci: lock test-model function flow-ci early test-checks
