# ======================================================================
# Makefile  zaurak-ics build, test and sign-off
# ======================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/zaurak_ics.toml

.PHONY: all test cases check-cases model-test bench mutants coverage \
        signoff-ci early check-floorplan signoff clean

all: test

# ----------------------------------------------------------------------
# Reference model and test cases
# ----------------------------------------------------------------------

cases:
	$(PYTHON) tests/scenarios.py --out tests/cases

# The committed cases must be what the model and scenarios give today
check-cases:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) tests/scenarios.py --out build/cases
	diff -r -q tests/cases build/cases

model-test:
	$(PYTHON) -m pytest -q tests/model

# ----------------------------------------------------------------------
# Sign-off groups used while working
# ----------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff_bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff_mutants

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff_coverage

signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff_ci

# ----------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------

include flow/flow.mk
include flow/checks.mk
include flow/backend.mk
include eco/eco.mk
include eco/eco_flow.mk

# Both revisions from their sources: the base's flow to GDS and its
# hand-off views, the clamped revision's ECO on the base's routed database
# and its views, then every sign-off check of each revision (the two runs
# side by side, figures recorded in runs/signoff.csv) and the project's own
# checks of each. Every check runs even when an earlier one fails.
SIGNOFF_JOBS ?= 6

signoff:
	$(MAKE) flow views
	$(MAKE) eco-finish eco-views eco-image
	@status=0; \
	signoff run $(CONFIG) --out build/signoff_full -j $(SIGNOFF_JOBS) --record > build/signoff_full.log 2>&1 & base=$$!; \
	signoff run $(ECO_SIGNOFF) --out build/signoff_clamp -j $(SIGNOFF_JOBS) --record > build/signoff_clamp.log 2>&1 & clamp=$$!; \
	wait $$base || status=1; wait $$clamp || status=1; \
	echo "== sign-off, base revision"; tail -n 60 build/signoff_full.log; \
	echo "== sign-off, clamped revision"; tail -n 60 build/signoff_clamp.log; \
	echo "== own checks, base revision"; \
	$(MAKE) checks SCAN_NETLIST=build/flow/6_final.v BENCH_RUN=build/signoff_full || status=1; \
	$(MAKE) check-floorplan FLOW_CHECK_DB=build/flow/6_final.odb || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) check-views || status=1; \
	echo "== own checks, clamped revision"; \
	$(MAKE) eco-checks ECO_SIGNOFF_RUN=build/signoff_clamp || status=1; \
	exit $$status

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The parts are independent, so CI runs them side by side with make -j,
# where the flow takes most of the time
test: model-test check-cases signoff-ci flow-ci eco-check-cases eco-function

clean:
	rm -rf build/*
