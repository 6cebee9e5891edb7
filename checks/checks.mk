# OWN LAYOUT CHECKS
# The checks judge the database that the flow left at STAGE and build
# nothing, so a missing database fails them.
STAGE ?= cts
CHECK_DIR = $(FLOW_BUILD)/checks
CHECK_BAD_DIR = $(FLOW_BUILD)/checks_bad

ifeq ($(STAGE),route)
CHECK_DB_FILE = $(RESULTS_DIR)/$(ROUTED_STAGE).odb
CHECK_SPEF_FILE = $(RESULTS_DIR)/$(ROUTED_STAGE).spef
else
CHECK_DB_FILE = $(RESULTS_DIR)/4_cts.odb
CHECK_SPEF_FILE =
endif

check_stage = case "$(STAGE)" in cts|route) ;; *) echo "checks: STAGE must be cts or route, not '$(STAGE)'"; exit 1;; esac

# $(call measure_clock_tree,CORNER,DATABASE,SPEF,OUTPUT,LOG)
measure_clock_tree = rm -f $(4); CHECK_CORNER=$(1) CHECK_DB=$(2) CHECK_SPEF=$(3) CHECK_OUT=$(4) \
  $(call run_layout,$(CURDIR)/checks/clock_tree.tcl,$(5))

# $(call measure_utilization,DATABASE,OUTPUT,LOG)
measure_utilization = rm -f $(2); CHECK_DB=$(1) CHECK_OUT=$(2) $(call run_layout,$(CURDIR)/checks/utilization.tcl,$(3))

# $(call judge_clock_tree,SLOW,FAST,REPORT,OPTIONS)
judge_clock_tree = $(PYTHON) $(CURDIR)/checks/clock_tree.py --stage $(STAGE) --report $(3) $(4) $(1) $(2)

# $(call judge_utilization,MEASURED,REPORT,OPTIONS)
judge_utilization = $(PYTHON) $(CURDIR)/checks/utilization.py --stage $(STAGE) --report $(2) $(3) $(1)

# $(call expect_failure,CASE,COMMAND) stops make only if the command passes.
expect_failure = echo "== $(1)"; if $(2); then echo "$(1): PASSED A BAD INPUT"; exit 1; \
  else echo "$(1): rejected"; fi

.PHONY: check-clock-tree check-utilization check-clock-tree-bad check-utilization-bad

# CLOCK TREE
CLOCK_TREE_SLOW = $(CHECK_DIR)/clock_tree_$(STAGE)_slow.txt
CLOCK_TREE_FAST = $(CHECK_DIR)/clock_tree_$(STAGE)_fast.txt

$(CHECK_DIR)/clock_tree_$(STAGE)_%.txt: FORCE
	@$(check_stage)
	@mkdir -p $(@D) $(LOG_DIR)
	$(call measure_clock_tree,$*,$(CHECK_DB_FILE),$(CHECK_SPEF_FILE),$@,$(LOG_DIR)/clock_tree_$(STAGE)_$*.log)

check-clock-tree: $(CLOCK_TREE_SLOW) $(CLOCK_TREE_FAST)
	@mkdir -p $(REPORTS_DIR)
	$(call judge_clock_tree,$(CLOCK_TREE_SLOW),$(CLOCK_TREE_FAST),$(REPORTS_DIR)/clock_tree_$(STAGE).rpt)

# UTILIZATION
UTILIZATION_MEASURED = $(CHECK_DIR)/utilization_$(STAGE).txt

$(UTILIZATION_MEASURED): FORCE
	@$(check_stage)
	@mkdir -p $(@D) $(LOG_DIR)
	$(call measure_utilization,$(CHECK_DB_FILE),$@,$(LOG_DIR)/utilization_$(STAGE).log)

check-utilization: $(UTILIZATION_MEASURED)
	@mkdir -p $(REPORTS_DIR)
	$(call judge_utilization,$<,$(REPORTS_DIR)/utilization_$(STAGE).rpt)

# BAD INPUTS
# Each case must be rejected: limits tightened past the measured figures,
# faulty copies of the measurements, the placed database without a clock
# tree, and a database that does not exist.
CLOCK_TREE_TIGHT = --limit core_skew=0.05 --limit lane_spread=0.001
UTILIZATION_TIGHT = --limit 80
MISSING_DB = $(RESULTS_DIR)/missing.odb
MAKE_BAD = $(PYTHON) $(CURDIR)/tests/cases/own_checks_bad/make_bad_measurements.py

check-clock-tree-bad: $(CLOCK_TREE_SLOW) $(CLOCK_TREE_FAST)
	@mkdir -p $(CHECK_BAD_DIR)
	@$(call expect_failure,tightened limits,$(call judge_clock_tree,$(CLOCK_TREE_SLOW),$(CLOCK_TREE_FAST),$(CHECK_BAD_DIR)/clock_tree_tight.rpt,$(CLOCK_TREE_TIGHT)))
	@names=$$($(MAKE_BAD) clock_tree $(CLOCK_TREE_SLOW) $(CLOCK_TREE_FAST) $(CHECK_BAD_DIR)/clock_tree) && test -n "$$names" || exit 1; \
	for name in $$names; do \
	  $(call expect_failure,$$name,$(call judge_clock_tree,$(CHECK_BAD_DIR)/clock_tree/$${name}_slow.txt,$(CHECK_BAD_DIR)/clock_tree/$${name}_fast.txt,$(CHECK_BAD_DIR)/clock_tree_$$name.rpt)); \
	done
	@$(call expect_failure,placed database without a tree,\
	  ( $(call measure_clock_tree,slow,$(RESULTS_DIR)/3_3_place.odb,,$(CHECK_BAD_DIR)/no_tree_slow.txt,$(LOG_DIR)/clock_tree_no_tree_slow.log) ) && \
	  ( $(call measure_clock_tree,fast,$(RESULTS_DIR)/3_3_place.odb,,$(CHECK_BAD_DIR)/no_tree_fast.txt,$(LOG_DIR)/clock_tree_no_tree_fast.log) ) && \
	  $(call judge_clock_tree,$(CHECK_BAD_DIR)/no_tree_slow.txt,$(CHECK_BAD_DIR)/no_tree_fast.txt,$(CHECK_BAD_DIR)/clock_tree_no_tree.rpt))
	@$(call expect_failure,missing database,\
	  ( $(call measure_clock_tree,slow,$(MISSING_DB),,$(CHECK_BAD_DIR)/missing_slow.txt,$(LOG_DIR)/clock_tree_missing.log) ))

check-utilization-bad: $(UTILIZATION_MEASURED)
	@mkdir -p $(CHECK_BAD_DIR)
	@$(call expect_failure,tightened limit,$(call judge_utilization,$<,$(CHECK_BAD_DIR)/utilization_tight.rpt,$(UTILIZATION_TIGHT)))
	@names=$$($(MAKE_BAD) utilization $< $(CHECK_BAD_DIR)/utilization) && test -n "$$names" || exit 1; \
	for name in $$names; do \
	  $(call expect_failure,$$name,$(call judge_utilization,$(CHECK_BAD_DIR)/utilization/$$name.txt,$(CHECK_BAD_DIR)/utilization_$$name.rpt)); \
	done
	@$(call expect_failure,missing database,\
	  ( $(call measure_utilization,$(MISSING_DB),$(CHECK_BAD_DIR)/utilization_missing.txt,$(LOG_DIR)/utilization_missing.log) ))

# TWO-LANE SIZE
# The two-lane block keeps its size while the six-lane derivative is built:
# its flat synthesis is held to its count with the lane tiles (147,878
# standard cells, 5,233 over release 1.1, mostly the tiles' boundary
# registers and the faster estimator and synchronizer), with 0.4% in hand.
TWO_LANE_CELLS_MOST = 148500
TWO_LANE_NETLIST = $(CURDIR)/build/umbriel_pcr/results/1_synth.v
.PHONY: check-two-lane-cells check-two-lane-cells-bad

check-two-lane-cells:
	$(MAKE) --no-print-directory synth
	$(PYTHON) $(CURDIR)/checks/cell_count.py $(TWO_LANE_NETLIST) --top umbriel_pcr --most $(TWO_LANE_CELLS_MOST)

# A ceiling one cell under the count, a netlist without the top module and an
# empty netlist must each fail.
check-two-lane-cells-bad: $(TWO_LANE_NETLIST)
	@count=$$($(PYTHON) $(CURDIR)/checks/cell_count.py $< --top umbriel_pcr --most 100000000 | sed -n 's/^umbriel_pcr: \([0-9]*\) standard.*/\1/p'); \
	test -n "$$count" || { echo "cells-bad: no count read"; exit 1; }; \
	mkdir -p $(CURDIR)/build/cells_bad; : > $(CURDIR)/build/cells_bad/empty.v; \
	sed 's/^module umbriel_pcr\b/module renamed_top/' $< > $(CURDIR)/build/cells_bad/renamed.v; \
	for case in "$< --most $$((count - 1))" "$(CURDIR)/build/cells_bad/renamed.v --most 100000000" \
	            "$(CURDIR)/build/cells_bad/empty.v --most 100000000"; do \
	  if $(PYTHON) $(CURDIR)/checks/cell_count.py $$case --top umbriel_pcr > /dev/null 2>&1; then \
	    echo "cells-bad: PASSED A BAD INPUT: $$case"; exit 1; \
	  else echo "cells-bad: rejected $$case"; fi; \
	done
