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

FOUR_STATE_ARGS ?=

four-state:
	$(PYTHON) scripts/four_state.py --out $(CHECKS_DIR)/four_state $(FOUR_STATE_ARGS)

scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --out $(CHECKS_DIR)/scan_shift

bench-figures:
	$(PYTHON) scripts/bench_figures.py $(BENCH_RUN) $(BENCH_FIGURES_ARGS)

CHECKS_MAKE    := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# One after another, so that the simulations keep to three cores, and every
# check runs even when an earlier one fails
checks:
	@status=0; \
	$(CHECKS_MAKE) four-state || status=1; \
	$(CHECKS_MAKE) scan-shift || status=1; \
	$(CHECKS_MAKE) bench-figures || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Clock trees and hand-off views of a routed database
# ----------------------------------------------------------------------------
FLOW_OPENROAD  ?= openroad -no_init -no_splash -exit
CLOCK_DB       ?= build/flow/6_final.odb
CLOCK_DIR      ?= $(CHECKS_DIR)/clock_report
CLOCK_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: clock-report

# One session a corner, each run even when an earlier one fails
clock-report:
	@mkdir -p $(CLOCK_DIR); status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner CLOCK_DIR=$(CLOCK_DIR) \
	    $(FLOW_OPENROAD) scripts/clock_report.tcl > $(CLOCK_DIR)/$$corner.log 2>&1 || status=1; \
	  grep -v '^\[INFO' $(CLOCK_DIR)/$$corner.log; echo; \
	done; exit $$status

# Flow folder whose hand-off views are checked against its routed level
VIEWS_FLOW     ?= build/flow
VIEWS_DIR      ?= $(CHECKS_DIR)/views
VIEWS_ARGS     ?=

.PHONY: check-views

check-views:
	$(PYTHON) scripts/check_views.py --flow $(VIEWS_FLOW) --out $(VIEWS_DIR) $(VIEWS_ARGS)
