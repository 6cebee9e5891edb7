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

.PHONY: help bench unit cases signoff-function signoff-early check-placed-timing check-routed check-routed-bad ci

help:
	@echo "make ci          checks of every landing (the README's test command)"
	@echo "make bench       top-level testbench runs"
	@echo "make unit        unit testbenches"
	@echo "make place       synthesis, floorplan, scan and placement"
	@echo "make model       protocol models"
	@echo "make signoff     lane tile and six-lane top to GDS, own checks and sign-off of both"
	@echo "make signoff-two-lane  two-lane block to GDS and its sign-off"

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
check-routed: $(REPORTS_DIR)/$(ROUTED_STAGE).rpt
	python3 checks/routed_design.py $(REPORTS_DIR)/$(ROUTED_STAGE).rpt signoff/pending $(ROUTED_KEY_SUFFIX)

# Faulty copies of the routed report, each of which the check must reject
ROUTED_BAD_DIR = $(FLOW_BUILD)/routed_bad
check-routed-bad: $(REPORTS_DIR)/$(ROUTED_STAGE).rpt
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

# RELEASE SIGN-OFF
# The release is the six-lane top with its six lane tiles. Each level is
# built to GDS, its own checks run, and then the sign-off command runs on it,
# the tile first, since the top's levels check reads the tile's run in
# build/signoff/umbriel_lane_tile. A failing check does not stop the ones
# after it; the target fails at the end if any check or sign-off run failed,
# and build/signoff/summary.txt lists each verdict.
TILE_OWN_CHECKS = tile-routed-check tile-floorplan-check tile-utilization tile-views tile-equivalence
TOP_OWN_CHECKS = top-routed-check top-clock-tree top-utilization top-flat-timing-routed top-lane-report \
  top-scan-shift top-equivalence
SIGNOFF_SUMMARY = $(SIGNOFF_OUT)/summary.txt
.PHONY: signoff signoff-tile signoff-top signoff-two-lane

signoff:
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_SUMMARY)
	$(MAKE) signoff-tile
	$(MAKE) signoff-top
	@cat $(SIGNOFF_SUMMARY)
	@! grep -qv '^PASS' $(SIGNOFF_SUMMARY)

signoff-tile:
	@mkdir -p $(SIGNOFF_OUT)
	$(MAKE) tile-final
	@for check in $(TILE_OWN_CHECKS); do \
	  if $(MAKE) $$check; then echo "PASS $$check" >> $(SIGNOFF_SUMMARY); \
	  else echo "FAIL $$check" >> $(SIGNOFF_SUMMARY); fi; \
	done
	@if signoff run signoff/umbriel_lane_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) \
	    --out $(SIGNOFF_OUT)/umbriel_lane_tile; then echo "PASS signoff umbriel_lane_tile" >> $(SIGNOFF_SUMMARY); \
	  else echo "FAIL signoff umbriel_lane_tile" >> $(SIGNOFF_SUMMARY); fi

# The clock-tree report of the top is taken over both routed levels.
signoff-top:
	@mkdir -p $(SIGNOFF_OUT)
	$(MAKE) top-final
	@for check in $(TOP_OWN_CHECKS); do \
	  if $(MAKE) $$check TOP_CLOCK_TREE_STAGE=route; then echo "PASS $$check" >> $(SIGNOFF_SUMMARY); \
	  else echo "FAIL $$check" >> $(SIGNOFF_SUMMARY); fi; \
	done
	@if signoff run signoff/umbriel_pcr12.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) \
	    --out $(SIGNOFF_OUT)/umbriel_pcr12; then echo "PASS signoff umbriel_pcr12" >> $(SIGNOFF_SUMMARY); \
	  else echo "FAIL signoff umbriel_pcr12" >> $(SIGNOFF_SUMMARY); fi

# The two-lane block, built flat to GDS with its own layout checks, lane
# report and hand-off views, then signed off. Its released layout is that of
# release 1.1, built from the commit that the README names.
signoff-two-lane: final
	$(MAKE) check-routed
	$(MAKE) check-clock-tree check-utilization STAGE=route
	$(MAKE) scan-shift
	$(MAKE) lane-report views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/full
