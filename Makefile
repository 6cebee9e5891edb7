SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include checks/checks.mk
include tests/scan/scan.mk
include tests/lanes/lanes.mk
include flow/views.mk
include flow/tile.mk
include flow/top.mk
include tests/xcheck/xcheck12.mk
include checks/levels.mk
include tests/tile/tile.mk
-include model/murphi/model.mk

SIGNOFF_CONFIG = signoff/umbriel_pcr.toml
SIGNOFF_OUT = build/signoff
SIGNOFF_CORES = 12
# --record renews runs/signoff.csv from the run, for the run that the README
# quotes.
SIGNOFF_FLAGS ?=

.PHONY: help bench unit cases signoff-function signoff-early check-placed-timing check-routed check-routed-bad ci signoff

help:
	@echo "make ci          checks of every landing (the README's test command)"
	@echo "make bench       top-level testbench runs"
	@echo "make unit        unit testbenches"
	@echo "make place       synthesis, floorplan, scan and placement"
	@echo "make model       protocol models"
	@echo "make signoff     full sign-off run"

# FUNCTION
bench:
	BENCH_BUILD=$(FLOW_BUILD)/bench tests/run_bench.sh

.PHONY: bench12
bench12:
	BENCH_DESIGN=designs/umbriel_pcr12.json BENCH_BUILD=$(FLOW_BUILD)/bench12 tests/run_bench.sh

unit:
	@status=0; for script in tests/unit/run_*.sh; do \
	  echo "== $$script"; bash $$script || status=1; \
	done; exit $$status

cases:
	python3 model/gen_cases.py
	python3 model/gen_detector_cases.py

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/function

# Function and size of each configuration. The two-lane block keeps its
# bench and its size; the six-lane top and the tile are judged on the
# twelve-channel bench, and their synthesized netlists on their ceilings.
TWELVE_FUNCTION_CHECKS ?= lock,design,bench,mutants
.PHONY: function-two-lane function-twelve function-tile size-twelve size-tile

function-two-lane:
	signoff run signoff/umbriel_pcr.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function_two_lane

function-twelve:
	signoff run signoff/umbriel_pcr12.toml --only $(TWELVE_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/function_twelve

function-tile:
	signoff run signoff/umbriel_lane_tile.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function_tile

size-twelve: top-synth
	signoff run signoff/umbriel_pcr12.toml --only size -j 2 --out $(SIGNOFF_OUT)/size_twelve

size-tile: tile-synth
	signoff run signoff/umbriel_lane_tile.toml --only size -j 2 --out $(SIGNOFF_OUT)/size_tile

# PLACED DESIGN
signoff-early: $(RESULTS_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/3_place.def --out $(SIGNOFF_OUT)/early

check-placed-timing: $(REPORTS_DIR)/3_place.rpt $(REPORTS_DIR)/3_place_shift.rpt
	python3 checks/placed_timing.py $(REPORTS_DIR)/3_place.rpt $(REPORTS_DIR)/3_place_shift.rpt signoff/pending

# ROUTED DESIGN
check-routed: $(REPORTS_DIR)/5_route.rpt
	python3 checks/routed_design.py $(REPORTS_DIR)/5_route.rpt signoff/pending $(ROUTED_KEY_SUFFIX)

# Faulty copies of the routed report, each of which the check must reject
ROUTED_BAD_DIR = $(FLOW_BUILD)/routed_bad
check-routed-bad: $(REPORTS_DIR)/5_route.rpt
	@mkdir -p $(ROUTED_BAD_DIR)
	@names=$$(python3 tests/cases/routed_bad/make_bad_reports.py $< $(ROUTED_BAD_DIR)) && test -n "$$names" || exit 1; \
	for name in $$names; do \
	  if python3 checks/routed_design.py $(ROUTED_BAD_DIR)/$$name.rpt signoff/pending $(ROUTED_KEY_SUFFIX) > $(ROUTED_BAD_DIR)/$$name.out; then \
	    echo "$$name: PASSED A BAD INPUT"; exit 1; \
	  else echo "$$name: rejected, $$(grep -m1 -E '^(FAIL|ERROR)' $(ROUTED_BAD_DIR)/$$name.out)"; fi; \
	done

# CI AND SIGN-OFF
ci:
	tests/run_ci.sh

# The whole design is built to GDS, the project's own layout checks, the
# lane report and the hand-off views are made from it, and then the sign-off
# command runs.
signoff: final
	$(MAKE) check-routed
	$(MAKE) check-clock-tree check-utilization STAGE=route
	$(MAKE) scan-shift
	$(MAKE) lane-report views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/full
