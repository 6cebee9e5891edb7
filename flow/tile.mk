# LANE TILE
# The tile runs the shared stage rules with its own settings, design file
# and build folder. Its stage scripts are those of flow/tile/ where it has
# its own and the flat flow's otherwise. Both are linked into one folder of
# the build, which the rules take as SCRIPTS_DIR, and the stamps hash what
# the links point to.
TILE_NAME = umbriel_lane_tile
TILE_BUILD = $(CURDIR)/build/$(TILE_NAME)
TILE_SCRIPTS = $(TILE_BUILD)/scripts
TILE_MAKE = $(MAKE) --no-print-directory FLOW_CONFIG=$(CURDIR)/flow/tile/config.mk \
  DESIGN_FILE=designs/$(TILE_NAME).json FLOW_BUILD=$(TILE_BUILD) SCRIPTS_DIR=$(TILE_SCRIPTS)

.PHONY: tile-scripts tile-synth tile-unit-cells tile-floorplan tile-place tile-cts tile-global-route tile-route \
        tile-final tile-routed-check tile-lef tile-views tile-picture tile-floorplan-check tile-floorplan-check-bad tile-signoff-early \
        tile-equivalence tile-equivalence-fault

tile-scripts:
	@rm -rf $(TILE_SCRIPTS)
	@mkdir -p $(TILE_SCRIPTS)
	@ln -s $(CURDIR)/flow/views $(TILE_SCRIPTS)/views
	@for script in $(CURDIR)/flow/*.tcl $(CURDIR)/flow/*.py $(CURDIR)/flow/tile/*.tcl; do \
	  ln -sfn $$script $(TILE_SCRIPTS)/$$(basename $$script); \
	done

# ABSTRACT
# The top is laid out against the tile of the release 2.0 layout (run 032),
# whose pins and obstructions every later tile shares: the tile's outline
# and pins are fixed by its floorplan, and its abstract blocks every signal
# layer over the whole tile. Its RTL is the present one with
# flow/tile/abstract.patch taken back out, built by the tile's own flow into
# a folder of its own. The top's sign-off, flat timing, clock tree and scan
# checks read the present tile, so they judge the pair that is built.
TILE_ABSTRACT_BUILD = $(CURDIR)/build/$(TILE_NAME)_abstract
TILE_ABSTRACT_RTL = $(TILE_ABSTRACT_BUILD)/rtl
TILE_ABSTRACT_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TILE_NAME).json"))["files"]))')

.PHONY: tile-abstract
tile-abstract: tile-scripts
	@rm -rf $(TILE_ABSTRACT_RTL) && mkdir -p $(TILE_ABSTRACT_RTL)
	@cp $(TILE_ABSTRACT_FILES) $(TILE_ABSTRACT_RTL)/
	@patch --quiet --forward -p2 -d $(TILE_ABSTRACT_RTL) < $(CURDIR)/flow/tile/abstract.patch \
	  || { echo "tile abstract: flow/tile/abstract.patch does not apply to the present RTL"; exit 1; }
	$(MAKE) --no-print-directory FLOW_CONFIG=$(CURDIR)/flow/tile/config.mk DESIGN_FILE=designs/$(TILE_NAME).json \
	  FLOW_BUILD=$(TILE_ABSTRACT_BUILD) SCRIPTS_DIR=$(TILE_SCRIPTS) \
	  VERILOG_FILES="$(addprefix $(TILE_ABSTRACT_RTL)/,$(notdir $(TILE_ABSTRACT_FILES)))" final tile-views-level

# STAGES
tile-synth: tile-scripts
	$(TILE_MAKE) synth

tile-unit-cells: tile-scripts
	$(TILE_MAKE) unit-cells

tile-floorplan: tile-scripts
	$(TILE_MAKE) floorplan

tile-place: tile-scripts
	$(TILE_MAKE) place tile-density-level

tile-cts: tile-scripts
	$(TILE_MAKE) cts

tile-global-route: tile-scripts
	$(TILE_MAKE) global-route

tile-route: tile-scripts
	$(TILE_MAKE) route

tile-final: tile-scripts
	$(TILE_MAKE) final

tile-routed-check: tile-scripts
	$(TILE_MAKE) check-routed

# EQUIVALENCE
# The tile's last netlist in CI, the routed one, against its RTL
tile-equivalence tile-equivalence-fault: tile-scripts
	$(TILE_MAKE) $(patsubst tile-%,%,$@)

# VIEWS AND CHECKS
# These run in the tile's own make, where the folders are the tile's.
tile-lef tile-views tile-picture tile-floorplan-check tile-floorplan-check-bad tile-signoff-early: tile-scripts
	$(TILE_MAKE) $@-level

ifeq ($(DESIGN_NAME),$(TILE_NAME))

# VIEWS FOR THE TOP
# The abstract and the timing views are written from one database of the
# tile, the routed one unless TILE_VIEW_STAGE names another, into the folder
# that the top's sign-off configuration names. The routed views carry the
# tile's tree latency and extracted wires, which the top's clock tree
# needs. An earlier stage gives a first LEF, for example
# TILE_VIEW_STAGE=2_4_pdn. Each timing view is written in a
# session with only its own corner loaded, from the functional constraints
# without driving cells, derates and clock uncertainty, which the top sets
# itself.
TILE_VIEW_STAGE ?= 5_route
TILE_VIEW_DB = $(RESULTS_DIR)/$(TILE_VIEW_STAGE).odb
TILE_VIEW_TREE = $(if $(filter 2_% 3_%,$(TILE_VIEW_STAGE)),0,1)
TILE_VIEW_SPEF = $(wildcard $(RESULTS_DIR)/$(TILE_VIEW_STAGE).spef)
TILE_VIEWS = $(FLOW_BUILD)/views
TILE_VIEW_CORNERS = slow typ fast

$(STAMP_DIR)/views.sha: FORCE
	@test -f $(TILE_VIEW_DB) || { echo "views: no $(TILE_VIEW_DB); the tile's flow builds it"; exit 1; }
	$(call content_stamp,$(TILE_VIEW_DB) $(TILE_VIEW_SPEF) $(SCRIPTS_DIR)/abstract.tcl $(SCRIPTS_DIR)/timing_model.tcl \
	  $(SCRIPTS_DIR)/views/model_sdc.py $(SDC_FILE) $(LAYOUT_KIT) $(TYP_LIB_FILES) $(FAST_LIB_FILES),$(call settings,TILE_VIEW_STAGE))

$(TILE_VIEWS)/$(DESIGN_NAME).lef: $(STAMP_DIR)/views.sha
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW_DB=$(TILE_VIEW_DB) VIEW_LEF=$@ $(call run_layout,$(SCRIPTS_DIR)/abstract.tcl,$(LOG_DIR)/views_lef.log)

$(TILE_VIEWS)/model.sdc: $(STAMP_DIR)/views.sha
	@mkdir -p $(@D)
	$(PYTHON) $(SCRIPTS_DIR)/views/model_sdc.py $(SDC_FILE) $@
	$(PYTHON) $(CURDIR)/checks/model_constraints.py --label "tile model constraints" $@ > $@.check \
	  || { cat $@.check; rm -f $@; exit 1; }

# A routed stage's extraction is nominal. Sign-off times each corner with the
# capacitance scaled by SPEF_SCALE_<corner> (flow/views.mk), so each timing
# view is written from a copy of the extraction with that scale, as the
# flat block's hand-off views are. Written from the nominal extraction, the
# slow view came out faster than sign-off times the tile, and the fast view
# slower, which hides hold misses at the top.
TILE_VIEW_CORNER_SPEF = $(if $(TILE_VIEW_SPEF),$(TILE_VIEWS)/spef/$(1).spef)

$(TILE_VIEWS)/spef/%.spef: $(STAMP_DIR)/views.sha
	@mkdir -p $(@D)
	@test -n "$(SPEF_SCALE_$*)" || { echo "views: no capacitance scale for corner $*"; exit 1; }
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(SPEF_SCALE_$*) PF/' $(TILE_VIEW_SPEF) > $@
	@grep -qx '\*C_UNIT $(SPEF_SCALE_$*) PF' $@ || { echo "views: $(TILE_VIEW_SPEF) has no '*C_UNIT 1 PF' line to scale"; rm -f $@; exit 1; }

$(TILE_VIEWS)/$(DESIGN_NAME)_%.lib: $(TILE_VIEWS)/model.sdc $$(call TILE_VIEW_CORNER_SPEF,$$*)
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW_CORNER=$* VIEW_DB=$(TILE_VIEW_DB) VIEW_SDC=$< VIEW_MODEL=$@ VIEW_TREE=$(TILE_VIEW_TREE) \
	  VIEW_SPEF=$(call TILE_VIEW_CORNER_SPEF,$*) $(call run_layout,$(SCRIPTS_DIR)/timing_model.tcl,$(LOG_DIR)/views_$*.log)

tile-lef-level: $(TILE_VIEWS)/$(DESIGN_NAME).lef

tile-views-level: $(TILE_VIEWS)/$(DESIGN_NAME).lef \
                  $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEWS)/$(DESIGN_NAME)_$(corner).lib)
	@echo "views: $(TILE_VIEWS) from $(TILE_VIEW_DB)"

# PICTURES
# A placement is judged by its picture and by this map of cell density. The
# picture in the documents is a small copy of the placed tile.
# $(call draw_placement,IMAGE,WIDTH,DENSITY,LOG)
draw_placement = IMAGE_DEF=$(RESULTS_DIR)/3_place.def IMAGE_FILE=$(1) IMAGE_WIDTH=$(2) IMAGE_DENSITY=$(3) \
  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(SCRIPTS_DIR)/picture.tcl > $(4) 2>&1 \
  || { tail -20 $(4); exit 1; }

$(STAMP_DIR)/3_place_density.sha: $(RESULTS_DIR)/3_place.def FORCE
	$(call content_stamp,$< $(SCRIPTS_DIR)/picture.tcl,)

$(REPORTS_DIR)/3_place_density.png: $(STAMP_DIR)/3_place_density.sha
	$(call draw_placement,$@,800,1,$(LOG_DIR)/3_place_density.log)
	@test -s $@

tile-density-level: $(REPORTS_DIR)/3_place_density.png

tile-picture-level: $(RESULTS_DIR)/3_place.def
	$(call draw_placement,$(CURDIR)/doc/images/lane_tile_placed.png,400,0,$(LOG_DIR)/3_place_picture.log)

# FLOORPLAN CHECK
# The placed DEF and the flow's settings are held to the tile's floorplan
# and scan targets. Each faulty copy of the DEF, and each setting out of
# range, must be rejected.
tile-floorplan-check-level: $(RESULTS_DIR)/3_place.def
	$(PYTHON) $(CURDIR)/checks/tile_floorplan_check.py $< $(RESULTS_DIR)/floorplan_regions.txt

tile-floorplan-check-bad-level: $(RESULTS_DIR)/3_place.def
	$(PYTHON) $(CURDIR)/tests/cases/tile_floorplan_bad/make_bad_defs.py $< \
	  $(RESULTS_DIR)/floorplan_regions.txt $(FLOW_BUILD)/floorplan_bad

# EARLY SIGN-OFF
tile-signoff-early-level: $(RESULTS_DIR)/3_place.def
	signoff run signoff/$(DESIGN_NAME).toml --early $< -j $(NUM_CORES) --out $(FLOW_BUILD)/signoff_early

endif
