SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
-include model/murphi/model.mk

SIGNOFF_CONFIG = signoff/umbriel_pcr.toml
SIGNOFF_OUT = build/signoff

.PHONY: help bench unit cases signoff-function signoff-early check-placed-timing ci signoff

help:
	@echo "make ci          checks of every landing (the README's test command)"
	@echo "make bench       top-level testbench runs"
	@echo "make unit        unit testbenches"
	@echo "make place       synthesis, floorplan, scan and placement"
	@echo "make model       protocol models"
	@echo "make signoff     full sign-off run"

# FUNCTION
bench:
	tests/run_bench.sh

unit:
	@status=0; for script in tests/unit/run_*.sh; do \
	  echo "== $$script"; bash $$script || status=1; \
	done; exit $$status

cases:
	python3 model/gen_cases.py
	python3 model/gen_detector_cases.py

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/function

# PLACED DESIGN
signoff-early: $(RESULTS_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/3_place.def --out $(SIGNOFF_OUT)/early

check-placed-timing: $(REPORTS_DIR)/3_place.rpt $(REPORTS_DIR)/3_place_shift.rpt
	python3 checks/placed_timing.py $(REPORTS_DIR)/3_place.rpt $(REPORTS_DIR)/3_place_shift.rpt signoff/pending

# CI AND SIGN-OFF
ci:
	tests/run_ci.sh

signoff:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full
