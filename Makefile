# ==============================================================================
# Makefile    Skagway-OPD build, checks and hand-off views
# ==============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/opd.toml
PYTHON  ?= python3

.PHONY: all ci ci-bench ci-flow ci-early ci-rules bench cases bound picture routed-picture route-probe reset-x \
    signoff project-checks

# Every result to GDS, and the hand-off views
all: final views

include flow/flow.mk

# ------------------------------------------------------------------------------
# Model and test cases
# ------------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

bound:
	$(PYTHON) model/path_metric_bound.py

# Four-state run of the RTL: no output unknown after reset
reset-x:
	bash scripts/reset_x_check.sh

# ------------------------------------------------------------------------------
# Layout picture of the placed block
# ------------------------------------------------------------------------------

picture: build/opd/3_2_dplace.odb
	$(PYTHON) scripts/layout_picture.py $< build/opd/reports/placement.png

# The detailed router's first iterations on the global-routed database, up
# to iteration PROBE_ITERATIONS, with its markers, and no database written
PROBE_DB         ?= $(BUILD_DIR)/5_1_grt.odb
PROBE_ITERATIONS ?= 0
route-probe:
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; PROBE_DB=$(PROBE_DB) PROBE_ITERATIONS=$(PROBE_ITERATIONS) PROBE_THREADS=$(ROUTE_THREADS) \
	    PROBE_DRC=$(REPORTS_DIR)/route_probe.drc $(OPENROAD_RUN) scripts/route_probe.tcl \
	    2>&1 | tee $(REPORTS_DIR)/route_probe.log

# Picture of the routed layout, from the final GDS
routed-picture: $(BUILD_DIR)/6_final.gds
	$(or $(PYTHON_EXE),python3) scripts/routed_picture.py $< $(REPORTS_DIR)/routed.png 400 $(MACRO_LEFS)

# ------------------------------------------------------------------------------
# Checks run on every landing
# ------------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench

# The bench and the flow run side by side at pinned thread counts: the
# sign-off run on 8 cores and the flow on its NUM_THREADS. Each sign-off run
# has its own output folder, since a run empties its folder.
CI_DIR := build/ci

ci-bench:
	$(PYTHON) model/path_metric_bound.py
	bash scripts/reset_x_check.sh
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out $(CI_DIR)/bench

ci-flow: ci-place

# Both read the placement that ci-flow leaves, and fail without it
ci-early:
	signoff run $(CONFIG) --early build/opd/3_1_gplace.odb --out $(CI_DIR)/early

ci-rules:
	$(PYTHON) scripts/check_floorplan.py build/opd/3_1_gplace.odb

ci:
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/*.status; \
	run() { $(MAKE) --no-print-directory $$1 2>&1 | sed -u "s/^/[$$1] /"; \
	    local status=$${PIPESTATUS[0]}; echo $$status > $(CI_DIR)/$$1.status; return $$status; }; \
	run ci-bench & \
	{ run ci-flow && { run ci-early & run ci-rules; wait; }; } & \
	wait; \
	passed=0; failed=0; \
	for target in ci-bench ci-flow ci-early ci-rules; do \
	    if [ "$$(cat $(CI_DIR)/$$target.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	    else echo "CI: make $$target failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
# Shift flush of the scan chains in the placed netlist
# ------------------------------------------------------------------------------

.PHONY: scan-check

scan-check:
	bash scripts/scan_shift_check.sh

# ------------------------------------------------------------------------------
# Sign-off of the routed block
# ------------------------------------------------------------------------------

# The whole sign-off run, then the project's own checks, on the final layout.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv; the
# sign-off command refuses it together with --release, so a record is written
# in a run of its own.
SIGNOFF_FLAGS ?=
signoff: final views
	signoff run $(CONFIG) -D build=$(BUILD_DIR) -j 8 $(SIGNOFF_FLAGS); status=$$?; \
	    bash scripts/project_checks.sh $(BUILD_DIR) || status=1; \
	    exit $$status

project-checks:
	bash scripts/project_checks.sh $(BUILD_DIR)
