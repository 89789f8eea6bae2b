# ============================================================================
# checks.mk  The project's own simulation and figure checks
# ============================================================================

PYTHON         ?= python3
CHECKS_DIR     ?= build/ownchecks

# Netlist or database to shift through; empty takes the last stitched stage
SCAN_NETLIST   ?=

# Output folder of a sign-off run that holds the bench group
BENCH_RUN      ?= build/signoff_bench

.PHONY: four-state scan-shift bench-figures checks

four-state:
	$(PYTHON) scripts/four_state.py --out $(CHECKS_DIR)/four_state

scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --out $(CHECKS_DIR)/scan_shift

bench-figures:
	$(PYTHON) scripts/bench_figures.py $(BENCH_RUN)

CHECKS_MAKE    := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# One after another, so that the simulations keep to three cores, and every
# check runs even when an earlier one fails
checks:
	@status=0; \
	$(CHECKS_MAKE) four-state || status=1; \
	$(CHECKS_MAKE) scan-shift || status=1; \
	$(CHECKS_MAKE) bench-figures || status=1; \
	exit $$status
