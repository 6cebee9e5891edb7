# SIX-LANE TOP
# The top runs the stage rules of flow/flow.mk with its own settings, design
# file and build folder. Its stage scripts are the flat block's, except those
# that flow/top/ holds under the same name, and the rules read them from a
# folder of links to both.
TOP_BUILD ?= $(CURDIR)/build/umbriel_pcr12
TOP_SCRIPTS = $(TOP_BUILD)/scripts
TOP_DESIGN_FILE = designs/umbriel_pcr12.json
top_make = $(MAKE) --no-print-directory FLOW_CONFIG=$(CURDIR)/flow/top/config.mk DESIGN_FILE=$(TOP_DESIGN_FILE) \
  FLOW_BUILD=$(TOP_BUILD) SCRIPTS_DIR=$(TOP_SCRIPTS)
TOP_RESULTS = $(TOP_BUILD)/results
TOP_REPORTS = $(TOP_BUILD)/reports

.PHONY: top-clock-tree top-clock-tree-bad top-scan-shift top-scan-shift-bad
.PHONY: top-scripts top-synth top-floorplan top-place top-cts top-global-route top-route top-final top-unit-cells top-tile-standin top-density-image \
        top-picture top-check-floorplan top-check-floorplan-bad top-placed-timing top-flat-timing \
        top-flat-timing-bad top-signoff-early top-equivalence top-equivalence-fault

# The top is laid out against the tile abstract (make tile-abstract), or
# against the tile's own views (TOP_TILE_VIEWS=tile, after make tile-views),
# or against the stand-in (make top-tile-standin, then
# TOP_TILE_VIEWS=standin).
TOP_TILE_VIEWS ?= abstract
export TOP_TILE_VIEWS
top_tile_view_lef = $(CURDIR)/build/$(if $(filter abstract,$(TOP_TILE_VIEWS)),umbriel_lane_tile_abstract,umbriel_lane_tile)/views/umbriel_lane_tile.lef
top-scripts: $(if $(filter abstract,$(TOP_TILE_VIEWS)),tile-abstract)
	@rm -rf $(TOP_SCRIPTS) && mkdir -p $(TOP_SCRIPTS)
	@for script in $(CURDIR)/flow/*.tcl $(CURDIR)/flow/*.py $(CURDIR)/flow/top/*.tcl; do ln -sfn $$script $(TOP_SCRIPTS)/; done
	@test "$(TOP_TILE_VIEWS)" = standin -o -f $(top_tile_view_lef) || \
	  { echo "top: no views of the lane tile at $(top_tile_view_lef)"; exit 1; }

# STAGES
top-synth: top-scripts
	$(top_make) synth

top-floorplan: top-scripts
	$(top_make) floorplan

top-place: top-scripts
	$(top_make) place top-density-image-level

top-cts: top-scripts
	$(top_make) cts

top-global-route: top-scripts
	$(top_make) global-route

top-route: top-scripts
	$(top_make) route

top-final: top-scripts
	$(top_make) final

# Cells of each unit of the top, for the size table
top-unit-cells:
	$(top_make) unit-cells

# LANE REPORT
# The flat block's lane report on the routed top, from views of its own
.PHONY: top-lane-report top-lane-report-bad
top-lane-report top-lane-report-bad: top-scripts
	@ln -sfn $(CURDIR)/flow/views $(TOP_SCRIPTS)/views
	$(top_make) VIEWS_DIR=$(TOP_BUILD)/views $(patsubst top-%,%,$@)

# ROUTED DESIGN
# The flat block's check of the routed report, on the top's report, and its
# faulty copies
.PHONY: top-routed-check top-routed-check-bad
top-routed-check: top-scripts
	$(top_make) check-routed

top-routed-check-bad: top-scripts
	$(top_make) check-routed-bad

# EQUIVALENCE
# The top's final netlist against its RTL, with the tiles compared at their
# pins
top-equivalence top-equivalence-fault: top-scripts
	$(top_make) $(patsubst top-%,%,$@)

# TILE STAND-IN
# Views of the tile from its RTL ports and the planned size, for the top's
# runs before the tile's own flow has written its views (TOP_TILE_VIEWS=standin)
TILE_STANDIN_DIR = $(TOP_BUILD)/tile_standin
top-tile-standin:
	$(top_make) TOP_TILE_VIEWS=standin $(TILE_STANDIN_DIR)/umbriel_lane_tile.lef

$(TILE_STANDIN_DIR)/umbriel_lane_tile.lef: $$(VERILOG_FILES) $(CURDIR)/flow/top/tile_standin.py
	@mkdir -p $(@D)
	$(call run_ports,umbriel_lane_tile,$(@D)/ports.json,$(@D)/ports.log)
	$(PYTHON) $(CURDIR)/flow/top/tile_standin.py $(@D)/ports.json $(@D) --size $(TILE_STANDIN_SIZE) \
	  --latency $(TILE_CLOCK_LATENCY)

# PICTURES
# A placement is judged by its picture and by the map of its cell density.
# The picture in the documents is a small copy of the placed top.
# $(call draw_top,PNG,WIDTH,DENSITY,LOG)
draw_top = IMAGE_DEF=$(RESULTS_DIR)/3_place.def IMAGE_FILE=$(1) IMAGE_WIDTH=$(2) IMAGE_DENSITY=$(3) \
  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(CURDIR)/flow/top/picture.tcl > $(4) 2>&1 \
  || { tail -20 $(4); exit 1; }

top-density-image top-picture: top-scripts
	$(top_make) $@-level

top-density-image-level: $(RESULTS_DIR)/3_place.def
	@mkdir -p $(REPORTS_DIR)
	$(call draw_top,$(REPORTS_DIR)/3_place_density.png,1600,1,$(LOG_DIR)/3_place_density.log)
	@test -s $(REPORTS_DIR)/3_place_density.csv

top-picture-level: $(RESULTS_DIR)/3_place.def
	$(call draw_top,$(CURDIR)/doc/images/top_placed.png,500,0,$(LOG_DIR)/3_place_picture.log)

# The routed top for the documents, drawn from its final DEF
.PHONY: top-routed-picture
top-routed-picture: top-scripts
	$(top_make) top-routed-picture-level

top-routed-picture-level: $(RESULTS_DIR)/6_final.def
	IMAGE_DEF=$< IMAGE_FILE=$(CURDIR)/doc/images/top_routed.png IMAGE_WIDTH=800 IMAGE_DENSITY=0 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(CURDIR)/flow/top/picture.tcl > $(LOG_DIR)/6_final_picture.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/6_final_picture.log; exit 1; }

# FLAT TIMING
# The top's and the tile's placed netlists are linked as one hierarchy and
# timed at the slow corner with each level's wires estimated from its
# placement. The report gives the worst paths across the tile boundary,
# beside the top's own figures through the tile's Liberty.
FLAT_DIR = $(TOP_BUILD)/flat_timing
FLAT_TILE_DB ?= $(CURDIR)/build/umbriel_lane_tile/results/3_3_place.odb
FLAT_TILE_COUNT = 6
FLAT_BAD_DIR = $(TOP_BUILD)/flat_timing_bad
FLAT_BAD_CASES = $(CURDIR)/tests/cases/flat_timing_bad
flat_libs = $(filter-out %/$(TILE_MASTER)_slow.lib,$(SLOW_LIB_FILES))

# $(call flat_level,DB,LIBS,OUT,LOG)
flat_level = FLAT_LEVEL_DB=$(1) FLAT_LEVEL_LIBS="$(2)" FLAT_LEVEL_OUT=$(3) \
  $(call run_layout,$(CURDIR)/checks/flat_timing_level.tcl,$(4))
# $(call flat_link,TOP,TILE,SDC,REPORT,LOG)
flat_link = FLAT_LIBS="$(flat_libs)" FLAT_TOP=$(1) FLAT_TILE=$(2) FLAT_SDC=$(3) FLAT_REPORT=$(4) \
  FLAT_TOP_DB=$(RESULTS_DIR)/3_3_place.odb FLAT_TILE_DB=$(FLAT_TILE_DB) FLAT_TILE_COUNT=$(FLAT_TILE_COUNT) \
  $(call run_layout,$(CURDIR)/checks/flat_timing.tcl,$(5))

top-flat-timing top-flat-timing-bad: top-scripts
	$(top_make) $@-level

top-flat-timing-level: $(RESULTS_DIR)/3_3_place.odb
	@test -f $(FLAT_TILE_DB) || { echo "flat timing: no placed tile at $(FLAT_TILE_DB)"; exit 1; }
	@mkdir -p $(FLAT_DIR) $(LOG_DIR) $(REPORTS_DIR)
	$(call flat_level,$(RESULTS_DIR)/3_3_place.odb,$(SLOW_LIB_FILES),$(FLAT_DIR)/top,$(LOG_DIR)/flat_timing_top.log)
	$(call flat_level,$(FLAT_TILE_DB),$(flat_libs),$(FLAT_DIR)/tile,$(LOG_DIR)/flat_timing_tile.log)
	$(call flat_link,$(FLAT_DIR)/top,$(FLAT_DIR)/tile,$(SDC_FILE),$(REPORTS_DIR)/flat_timing.rpt,$(LOG_DIR)/flat_timing.log)
	@grep -E "^(setup|boundary)" $(REPORTS_DIR)/flat_timing.rpt | sed 's/^/flat: /'
	@grep -E "^(setup WNS|tile boundary)" $(REPORTS_DIR)/3_place.rpt | sed 's/^/top through the tile models: /'

# Each bad input must stop the flat timing: a tile netlist whose module has
# another name, so that nothing links, and constraints with only a lane
# clock, so that no path crosses the tile boundary.
top-flat-timing-bad-level: $(FLAT_DIR)/tile.v
	@mkdir -p $(FLAT_BAD_DIR)
	sed 's/^module $(TILE_MASTER) /module $(TILE_MASTER)_renamed /' $(FLAT_DIR)/tile.v > $(FLAT_BAD_DIR)/renamed.v
	@! cmp -s $(FLAT_DIR)/tile.v $(FLAT_BAD_DIR)/renamed.v || { echo "flat timing: the renamed netlist is unchanged"; exit 1; }
	cp $(FLAT_DIR)/tile.spef $(FLAT_BAD_DIR)/renamed.spef
	@if ( $(call flat_link,$(FLAT_DIR)/top,$(FLAT_BAD_DIR)/renamed,$(SDC_FILE),$(FLAT_BAD_DIR)/renamed.rpt,$(LOG_DIR)/flat_timing_renamed.log) ); \
	  then echo "renamed tile module: PASSED A BAD INPUT"; exit 1; \
	  else echo "renamed tile module: rejected, $$(grep -m1 'flat timing:' $(LOG_DIR)/flat_timing_renamed.log)"; fi
	@if ( $(call flat_link,$(FLAT_DIR)/top,$(FLAT_DIR)/tile,$(FLAT_BAD_CASES)/lane_clock_only.sdc,$(FLAT_BAD_DIR)/lane_clock_only.rpt,$(LOG_DIR)/flat_timing_lane_clock_only.log) ); \
	  then echo "lane clock alone: PASSED A BAD INPUT"; exit 1; \
	  else echo "lane clock alone: rejected, $$(grep -m1 'flat timing:' $(LOG_DIR)/flat_timing_lane_clock_only.log)"; fi

# FLAT TIMING OF THE ROUTED LEVELS
# The top's and the tile's final netlists with their extracted wires, scaled
# as sign-off scales them, in one session for each corner and mode. The
# judgement fails on any negative setup or hold slack, and the report sets
# the worst paths across the tile boundary beside the top's own figures
# through the tile's Liberty at its detailed route.
FLAT_ROUTED_DIR = $(TOP_BUILD)/flat_timing_routed
FLAT_ROUTED_TILE_NETLIST ?= $(CURDIR)/build/umbriel_lane_tile/results/6_final.v
FLAT_ROUTED_TILE_SPEF ?= $(CURDIR)/build/umbriel_lane_tile/results/5_route.spef
FLAT_ROUTED_CORNERS = slow fast
FLAT_ROUTED_MODES = func shift
flat_routed_libs_slow = $(filter-out %/$(TILE_MASTER)_slow.lib,$(SLOW_LIB_FILES))
flat_routed_libs_fast = $(filter-out %/$(TILE_MASTER)_fast.lib,$(FAST_LIB_FILES))
flat_routed_sdc_func = $(SDC_FILE)
flat_routed_sdc_shift = $(SDC_SHIFT_FILE)
FLAT_ROUTED_REPORTS = $(foreach mode,$(FLAT_ROUTED_MODES),$(foreach corner,$(FLAT_ROUTED_CORNERS),\
  $(REPORTS_DIR)/flat_timing_routed_$(mode)_$(corner).rpt))

# $(call flat_routed,CORNER,MODE,TILE NETLIST,REPORT,LOG)
flat_routed = FLAT_CORNER=$(1) FLAT_LIBS="$(flat_routed_libs_$(1))" FLAT_SDC=$(flat_routed_sdc_$(2)) \
  FLAT_TOP_NETLIST=$(RESULTS_DIR)/6_final.v FLAT_TOP_SPEF=$(FLAT_ROUTED_DIR)/top_$(1).spef \
  FLAT_TILE_NETLIST=$(3) FLAT_TILE_SPEF=$(FLAT_ROUTED_DIR)/tile_$(1).spef FLAT_TILE_COUNT=$(FLAT_TILE_COUNT) \
  FLAT_REPORT=$(4) $(call run_layout,$(CURDIR)/checks/flat_timing_routed.tcl,$(5))

.PHONY: top-flat-timing-routed top-flat-timing-routed-bad
top-flat-timing-routed top-flat-timing-routed-bad: top-scripts
	$(top_make) $@-level

$(FLAT_ROUTED_DIR)/top_%.spef: $(RESULTS_DIR)/$(ROUTED_STAGE).spef
	@mkdir -p $(@D)
	@test -n "$(SPEF_SCALE_$*)" || { echo "flat timing: no capacitance scale for corner $*"; exit 1; }
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@
	@grep -qx '\*C_UNIT $(SPEF_SCALE_$*) PF' $@ || { echo "flat timing: $< has no '*C_UNIT 1 PF' line"; rm -f $@; exit 1; }

$(FLAT_ROUTED_DIR)/tile_%.spef: $(FLAT_ROUTED_TILE_SPEF)
	@mkdir -p $(@D)
	@test -n "$(SPEF_SCALE_$*)" || { echo "flat timing: no capacitance scale for corner $*"; exit 1; }
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@
	@grep -qx '\*C_UNIT $(SPEF_SCALE_$*) PF' $@ || { echo "flat timing: $< has no '*C_UNIT 1 PF' line"; rm -f $@; exit 1; }

$(REPORTS_DIR)/flat_timing_routed_%.rpt: $(RESULTS_DIR)/6_final.v $(FLAT_ROUTED_TILE_NETLIST) \
    $(FLAT_ROUTED_DIR)/top_slow.spef $(FLAT_ROUTED_DIR)/top_fast.spef \
    $(FLAT_ROUTED_DIR)/tile_slow.spef $(FLAT_ROUTED_DIR)/tile_fast.spef $(CURDIR)/checks/flat_timing_routed.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	$(call flat_routed,$(lastword $(subst _, ,$*)),$(firstword $(subst _, ,$*)),$(FLAT_ROUTED_TILE_NETLIST),$@,$(LOG_DIR)/flat_timing_routed_$*.log)

top-flat-timing-routed-level: $(FLAT_ROUTED_REPORTS)
	@for report in $^; do sed -n '1p;3,4p;/^boundary/p' $$report; done | sed 's/^/flat: /'
	@grep -E "^(setup|hold) WNS" $(REPORTS_DIR)/$(ROUTED_STAGE).rpt | sed 's/^/top through the tile models: /' || true
	@! grep -hE "^(setup|hold) WNS -|^boundary .*WNS -" $^ || { echo "FLAT TIMING FAIL: negative slack above"; exit 1; }
	@echo "FLAT TIMING PASS: setup and hold met at both corners in both modes"

# A tile netlist whose module has another name must stop it, since nothing
# links.
top-flat-timing-routed-bad-level: $(FLAT_ROUTED_DIR)/top_slow.spef $(FLAT_ROUTED_DIR)/tile_slow.spef
	@mkdir -p $(FLAT_BAD_DIR)
	sed 's/^module $(TILE_MASTER) /module $(TILE_MASTER)_renamed /' $(FLAT_ROUTED_TILE_NETLIST) > $(FLAT_BAD_DIR)/routed_renamed.v
	@! cmp -s $(FLAT_ROUTED_TILE_NETLIST) $(FLAT_BAD_DIR)/routed_renamed.v || { echo "flat timing: the renamed netlist is unchanged"; exit 1; }
	@if ( $(call flat_routed,slow,func,$(FLAT_BAD_DIR)/routed_renamed.v,$(FLAT_BAD_DIR)/routed_renamed.rpt,$(LOG_DIR)/flat_timing_routed_renamed.log) ); \
	  then echo "renamed tile module: PASSED A BAD INPUT"; exit 1; \
	  else echo "renamed tile module: rejected, $$(grep -m1 'flat timing:' $(LOG_DIR)/flat_timing_routed_renamed.log)"; fi

# CHECKS
# The floorplan check holds the placed top and its settings to the plan; each
# faulty copy of the DEF, and each setting out of range, must be rejected.
top-check-floorplan top-check-floorplan-bad top-placed-timing top-signoff-early: top-scripts
	$(top_make) $@-level

top-check-floorplan-level: $(RESULTS_DIR)/3_place.def
	$(PYTHON) $(CURDIR)/checks/top_floorplan_check.py $< $(RESULTS_DIR)/floorplan_regions.txt

top-check-floorplan-bad-level: $(RESULTS_DIR)/3_place.def
	$(PYTHON) $(CURDIR)/tests/cases/top_floorplan_bad/make_bad_defs.py $< $(RESULTS_DIR)/floorplan_regions.txt \
	  $(FLOW_BUILD)/floorplan_bad

top-placed-timing-level: $(REPORTS_DIR)/3_place.rpt $(REPORTS_DIR)/3_place_shift.rpt
	$(PYTHON) $(CURDIR)/checks/placed_timing.py $^ $(CURDIR)/signoff/pending

top-signoff-early-level: $(RESULTS_DIR)/3_place.def
	signoff run signoff/umbriel_pcr12.toml --early $< -j $(NUM_CORES) --out $(FLOW_BUILD)/signoff_early

# CLOCK TREE OVER BOTH LEVELS
# The top's tree-built netlist is linked with the tile's routed netlist, and
# skew and insertion are judged over every core sink of both levels: the
# top's registers, the SRAMs of both levels and every tile's registers. The
# top's wires are estimated from its placement, or extracted once it is
# routed (TOP_CLOCK_TREE_STAGE=route).
TOP_CLOCK_TREE_STAGE ?= cts
CLOCK_TREE_DIR = $(TOP_BUILD)/clock_tree_$(TOP_CLOCK_TREE_STAGE)
CLOCK_TREE_TILE_NETLIST = $(CURDIR)/build/umbriel_lane_tile/results/6_final.v
CLOCK_TREE_TILE_SPEF = $(CURDIR)/build/umbriel_lane_tile/results/5_route.spef
# Once routed, both levels' extracted wires are read with the capacitance
# that sign-off gives each corner, the SPEF copies of the flat timing.
ifeq ($(TOP_CLOCK_TREE_STAGE),route)
CLOCK_TREE_TOP_NETLIST = $(RESULTS_DIR)/6_final.v
clock_tree_top_spef = $(FLAT_ROUTED_DIR)/top_$(1).spef
clock_tree_tile_spef = $(FLAT_ROUTED_DIR)/tile_$(1).spef
$(CLOCK_TREE_DIR)/levels_slow.txt $(CLOCK_TREE_DIR)/levels_fast.txt: $(CLOCK_TREE_DIR)/levels_%.txt: \
  $(FLAT_ROUTED_DIR)/top_%.spef $(FLAT_ROUTED_DIR)/tile_%.spef
else
CLOCK_TREE_TOP_NETLIST = $(CLOCK_TREE_DIR)/top.v
clock_tree_top_spef = $(CLOCK_TREE_DIR)/top.spef
clock_tree_tile_spef = $(CLOCK_TREE_TILE_SPEF)
endif

# $(call measure_levels,CORNER,TOP NETLIST,TILE NETLIST,OUTPUT,LOG)
measure_levels = rm -f $(4); CHECK_CORNER=$(1) CHECK_TOP_NETLIST=$(2) CHECK_TOP_SPEF=$(call clock_tree_top_spef,$(1)) \
  CHECK_TILE_NETLIST=$(3) CHECK_TILE_SPEF=$(call clock_tree_tile_spef,$(1)) CHECK_TILE_COUNT=$(FLAT_TILE_COUNT) CHECK_OUT=$(4) \
  $(call run_layout,$(CURDIR)/checks/clock_tree_levels.tcl,$(5))
# $(call judge_levels,SLOW,FAST,REPORT)
judge_levels = $(PYTHON) $(CURDIR)/checks/clock_tree.py --stage $(TOP_CLOCK_TREE_STAGE) --report $(3) $(1) $(2)

top-clock-tree top-clock-tree-bad: top-scripts
	$(top_make) $@-level

$(CLOCK_TREE_DIR)/top.v: $(RESULTS_DIR)/4_cts.odb
	@mkdir -p $(@D) $(LOG_DIR)
	$(call flat_level,$<,$(SLOW_LIB_FILES),$(CLOCK_TREE_DIR)/top,$(LOG_DIR)/clock_tree_top.log)

$(CLOCK_TREE_DIR)/levels_%.txt: $(CLOCK_TREE_TOP_NETLIST) $(CLOCK_TREE_TILE_NETLIST) FORCE
	@mkdir -p $(@D) $(LOG_DIR)
	$(call measure_levels,$*,$(CLOCK_TREE_TOP_NETLIST),$(CLOCK_TREE_TILE_NETLIST),$@,$(LOG_DIR)/clock_tree_levels_$*.log)

top-clock-tree-level: $(CLOCK_TREE_DIR)/levels_slow.txt $(CLOCK_TREE_DIR)/levels_fast.txt
	@mkdir -p $(REPORTS_DIR)
	$(call judge_levels,$(CLOCK_TREE_DIR)/levels_slow.txt,$(CLOCK_TREE_DIR)/levels_fast.txt,$(REPORTS_DIR)/clock_tree_levels_$(TOP_CLOCK_TREE_STAGE).rpt)

# Each bad input must stop the measurement or fail the judgement: a tile
# netlist whose module has another name, so that nothing links, and the
# measurements with every sink inside the tiles taken out.
CLOCK_TREE_BAD_DIR = $(CLOCK_TREE_DIR)/bad
top-clock-tree-bad-level: $(CLOCK_TREE_DIR)/levels_slow.txt $(CLOCK_TREE_DIR)/levels_fast.txt
	@mkdir -p $(CLOCK_TREE_BAD_DIR)
	sed 's/^module $(TILE_MASTER) /module $(TILE_MASTER)_renamed /' $(CLOCK_TREE_TILE_NETLIST) > $(CLOCK_TREE_BAD_DIR)/renamed.v
	@$(call expect_failure,renamed tile module,( $(call measure_levels,slow,$(CLOCK_TREE_TOP_NETLIST),$(CLOCK_TREE_BAD_DIR)/renamed.v,$(CLOCK_TREE_BAD_DIR)/renamed_slow.txt,$(LOG_DIR)/clock_tree_levels_renamed.log) ) && $(call judge_levels,$(CLOCK_TREE_BAD_DIR)/renamed_slow.txt,$(CLOCK_TREE_DIR)/levels_fast.txt,$(CLOCK_TREE_BAD_DIR)/renamed.rpt))
	@$(call expect_failure,tile registers left out,grep -v '	g_lane' $(CLOCK_TREE_DIR)/levels_slow.txt > $(CLOCK_TREE_BAD_DIR)/no_tiles_slow.txt && grep -v '	g_lane' $(CLOCK_TREE_DIR)/levels_fast.txt > $(CLOCK_TREE_BAD_DIR)/no_tiles_fast.txt && $(call judge_levels,$(CLOCK_TREE_BAD_DIR)/no_tiles_slow.txt,$(CLOCK_TREE_BAD_DIR)/no_tiles_fast.txt,$(CLOCK_TREE_BAD_DIR)/no_tiles.rpt))

# SCAN SHIFT
# The top's netlist and the tile's routed netlist are flattened into one
# module, so that the chains are traced and shifted through the tiles' own
# chains as well. Flattening joins the tile's bus ports to the top's nets by
# assignments of whole buses, which the chain tracer does not read, so the
# nets are merged before the netlist is written.
TOP_SCAN_DIR = $(TOP_BUILD)/scan_shift
TOP_SCAN_DEF ?= $(RESULTS_DIR)/6_final.def
TOP_SCAN_TILE_NETLIST = $(CURDIR)/build/umbriel_lane_tile/results/6_final.v

top-scan-shift top-scan-shift-bad: top-scripts
	$(top_make) $@-level

$(TOP_SCAN_DIR)/top.v: $(TOP_SCAN_DEF) $(CURDIR)/tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DEF=$< NETLIST_FILE=$@ openroad -no_splash -exit -threads $(SCAN_THREADS) \
	  $(CURDIR)/tests/scan/write_netlist.tcl > $(TOP_SCAN_DIR)/top_netlist.log 2>&1 \
	  || { tail -20 $(TOP_SCAN_DIR)/top_netlist.log; rm -f $@; exit 1; }

$(TOP_SCAN_DIR)/flat.v: $(TOP_SCAN_DIR)/top.v $(TOP_SCAN_TILE_NETLIST)
	yosys -q -l $(TOP_SCAN_DIR)/flatten.log -p "$(foreach lib,$(flat_libs),read_liberty -lib $(lib);) \
	  read_verilog $(TOP_SCAN_TILE_NETLIST) $<; hierarchy -check -top $(DESIGN_NAME); flatten; \
	  delete $(foreach cell,$(FILL_CELLS),t:$(cell)); opt_clean -purge; write_verilog -noattr -noexpr $@" > /dev/null \
	  || { tail -20 $(TOP_SCAN_DIR)/flatten.log; rm -f $@; exit 1; }

top-scan-shift-level: $(TOP_SCAN_DIR)/flat.v
	$(SCAN_RUN) $(TOP_SCAN_DIR)/shift $<

# Flop 100 of chain 2, a top flop, and flop 3000 of chain 5, inside tile 2's
# chain, swap their scan-data nets. Both chains must fail, each reaching the
# other's port, and every other chain must pass.
TOP_SCAN_BAD_DIR = $(TOP_SCAN_DIR)/swapped
top-scan-shift-bad-level: $(TOP_SCAN_DIR)/flat.v
	@mkdir -p $(TOP_SCAN_BAD_DIR)
	$(SCAN_RUN) --trace-only $(TOP_SCAN_BAD_DIR)/source $< > $(TOP_SCAN_BAD_DIR)/source.log \
	  || { cat $(TOP_SCAN_BAD_DIR)/source.log; echo "top-scan-shift-bad: the source netlist does not trace"; exit 1; }
	$(PYTHON) $(CURDIR)/tests/cases/scan_bad/swap_chain_nets.py --first 2:100 --second 5:3000 \
	  $< $(TOP_SCAN_BAD_DIR)/source/chains.members $(TOP_SCAN_BAD_DIR)/flat.v
	@SCAN_SEEDS=1 $(SCAN_RUN) $(TOP_SCAN_BAD_DIR)/run $(TOP_SCAN_BAD_DIR)/flat.v | tee $(TOP_SCAN_BAD_DIR)/run.log; \
	  test $${PIPESTATUS[0]} -eq 1 || { echo "top-scan-shift-bad: a swapped netlist passed"; exit 1; }; \
	  log=$(TOP_SCAN_BAD_DIR)/run.log; \
	  grep -q '^chain 2: FAIL.*reaches scan_out\[5\]' $$log \
	  && grep -q '^chain 5: FAIL.*reaches scan_out\[2\]' $$log \
	  && test $$(grep -c '^seed 1 chain [25]: FAIL' $$log) -eq 2 \
	  && test $$(grep -c '^seed 1 chain [013467]: PASS' $$log) -eq 6 \
	  || { echo "top-scan-shift-bad: the check failed, but not on chains 2 and 5 alone"; exit 1; }; \
	  echo "top-scan-shift-bad: the swapped chains were found"
