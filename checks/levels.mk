# UTILIZATION PER LEVEL
# Each level of the six-lane design is measured from a DEF of its own flow:
# the final DEF where the level has one, else the placed one, unless
# TILE_UTILIZATION_DEF or TOP_UTILIZATION_DEF names another. The top's
# regions are read from floorplan_regions.txt beside its DEF. The checks run
# in each level's own make, where the settings and LEF views are the level's.
LEVELS_BUILD = $(CURDIR)/build/checks12
TILE_LEVEL_RESULTS = $(CURDIR)/build/umbriel_lane_tile/results
TOP_LEVEL_RESULTS = $(CURDIR)/build/umbriel_pcr12/results
TILE_UTILIZATION_DEF ?= $(firstword $(wildcard $(TILE_LEVEL_RESULTS)/6_final.def) $(TILE_LEVEL_RESULTS)/3_place.def)
TOP_UTILIZATION_DEF ?= $(firstword $(wildcard $(TOP_LEVEL_RESULTS)/6_final.def) $(TOP_LEVEL_RESULTS)/3_place.def)
LEVEL_UTILIZATION = $(PYTHON) $(CURDIR)/checks/level_utilization.py
LEVEL_UTILIZATION_BAD = $(PYTHON) $(CURDIR)/tests/cases/utilization_bad/make_bad_defs.py
LEVEL_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# $(call def_stage,DEF) names the stage of a DEF for the report.
def_stage = $(or $(if $(filter 6_final.def,$(notdir $(1))),final),$(if $(filter 3_place.def,$(notdir $(1))),placed),given)

# $(call measure_level,LEVEL,DEF,REPORT)
measure_level = $(LEVEL_UTILIZATION) $(2) --level $(1) --stage $(call def_stage,$(2)) --lef $(LEVEL_LEFS) \
  $(if $(filter top,$(1)),--regions $(dir $(2))floorplan_regions.txt) --report $(3)

.PHONY: tile-utilization top-utilization tile-utilization-bad top-utilization-bad

tile-utilization tile-utilization-bad:
	$(TILE_MAKE) $@-level

top-utilization top-utilization-bad:
	$(top_make) $@-level

tile-utilization-level:
	$(call measure_level,tile,$(TILE_UTILIZATION_DEF),$(REPORTS_DIR)/level_utilization_$(basename $(notdir $(TILE_UTILIZATION_DEF))).rpt)

top-utilization-level:
	$(call measure_level,top,$(TOP_UTILIZATION_DEF),$(REPORTS_DIR)/level_utilization_$(basename $(notdir $(TOP_UTILIZATION_DEF))).rpt)

# FAULTY INPUTS
# Each faulty copy of the level's DEF (tests/cases/utilization_bad) must fail
# on the item it was made for, and a cut-off DEF and a missing one must stop
# the measurement.
# $(call judge_bad_level,LEVEL,DEF,FOLDER)
judge_bad_level = mkdir -p $(3); \
  cases=$$($(LEVEL_UTILIZATION_BAD) $(1) $(2) $(3) --lef $(LEVEL_LEFS)) && test -n "$$cases" || exit 1; \
  for case in $$cases missing:error; do \
    name=$${case%%:*}; item=$${case\#*:}; \
    $(call measure_level,$(1),$(3)/$$name.def,$(3)/$$name.rpt) > $(3)/$$name.out; status=$$?; \
    reason=$$(grep -m1 -E '^(FAIL|ERROR)' $(3)/$$name.out); \
    if [ $$item = error ]; then \
      test $$status -eq 2 || { echo "$$name: PASSED A BAD INPUT (exit $$status)"; exit 1; }; \
    else \
      test $$status -eq 1 && grep -q "^FAIL   $$item " $(3)/$$name.out \
      || { echo "$$name: PASSED A BAD INPUT, or failed elsewhere than on its $$item (exit $$status)"; exit 1; }; \
    fi; \
    echo "$$name: rejected, $$reason"; \
  done

tile-utilization-bad-level:
	@$(call judge_bad_level,tile,$(TILE_UTILIZATION_DEF),$(LEVELS_BUILD)/utilization_bad/tile)

top-utilization-bad-level:
	@$(call judge_bad_level,top,$(TOP_UTILIZATION_DEF),$(LEVELS_BUILD)/utilization_bad/top)
