# HAND-OFF VIEWS AND LANE REPORT
# Every view comes from one routed database and the GDS streamed from it.
# Each timing view is written in a session with only its own corner loaded.
VIEWS_DB ?= $(RESULTS_DIR)/6_final.odb
VIEWS_GDS ?= $(RESULTS_DIR)/6_final.gds
VIEWS_STAGE = $(basename $(notdir $(VIEWS_DB)))
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_LOG_DIR = $(VIEWS_DIR)/logs
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift
VIEWS_SCRIPTS = $(SCRIPTS_DIR)/views
VIEWS_SOURCE = $(VIEWS_WORK)/source.sha

export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Sign-off scales the nominal extraction's capacitance by these factors at
# the slow and fast corners, and the SPEF views carry the same scale.
SPEF_SCALE_slow = 1.12
SPEF_SCALE_typ = 1
SPEF_SCALE_fast = 0.88

# A port's slack in a model may differ from the block's by this much. The
# model's tables interpolate slew and load between their points, which
# moved slack by up to 2.5 ps on the first routed block.
MODEL_TOLERANCE = 0.010
# The standalone constraints must give the project constraints' slack,
# except that an output loses the common clock path credit between its
# launching register and the reference register. The comparison allows
# that loss up to the gap between the late and early clock arrival at the
# reference register.
SDC_TOLERANCE = 0.001

# $(call run_view,SCRIPT,LOG,SETTINGS) runs a script with the settings in
# its environment.
run_view = @mkdir -p $(VIEWS_LOG_DIR) $(VIEWS_WORK); $(3) $(call run_layout,$(1),$(VIEWS_LOG_DIR)/$(2).log)

.PHONY: views views-check views-bad lane-report lane-report-bad pin-order
.SECONDEXPANSION:

DESIGN_VIEWS = $(VIEWS_DIR)/$(DESIGN_NAME)
VIEW_FILES = $(DESIGN_VIEWS).gds $(DESIGN_VIEWS).v $(DESIGN_VIEWS)_power.v $(DESIGN_VIEWS).lef \
             $(foreach corner,$(VIEWS_CORNERS),$(DESIGN_VIEWS)_$(corner).spef $(DESIGN_VIEWS)_$(corner).lib \
               $(foreach mode,$(VIEWS_MODES),$(DESIGN_VIEWS)_$(mode)_$(corner).sdc)) \
             $(VIEWS_DIR)/pin_order.rst

# Intermediate files are kept, so that a check can be run again alone.
VIEWS_KEPT = $(VIEWS_SOURCE) $(VIEWS_WORK)/nominal.spef $(VIEWS_WORK)/pins.txt \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/func_$(corner).model_sdc $(VIEWS_WORK)/$(corner)_wrapper.v \
    $(foreach mode,$(VIEWS_MODES),$(foreach kind,sdc_raw arrivals project_slacks,$(VIEWS_WORK)/$(mode)_$(corner).$(kind))))
.SECONDARY: $(VIEWS_KEPT)

# The views judge the database that the flow left and build nothing in the
# flow, so a missing database stops them.
$(VIEWS_SOURCE): FORCE
	@for file in $(VIEWS_DB) $(VIEWS_GDS); do \
	  test -f $$file || { echo "views: no $$file; make final builds it"; exit 1; }; \
	done
	$(call content_stamp,$(VIEWS_DB) $(VIEWS_GDS),)

views: $(VIEW_FILES) views-check
	@echo "views: $(VIEWS_DIR) from $(VIEWS_DB)"

# GDS
$(DESIGN_VIEWS).gds: $(VIEWS_SOURCE)
	cp $(VIEWS_GDS) $@

# NETLISTS, ABSTRACT AND PINS
$(DESIGN_VIEWS).v $(DESIGN_VIEWS)_power.v $(DESIGN_VIEWS).lef $(VIEWS_WORK)/pins.txt &: $(VIEWS_SOURCE) \
    $(VIEWS_SCRIPTS)/physical.tcl
	$(call run_view,$(VIEWS_SCRIPTS)/physical.tcl,physical,VIEW_DB=$(VIEWS_DB) VIEW_DIR=$(VIEWS_DIR) VIEW_PINS=$(VIEWS_WORK)/pins.txt)

$(VIEWS_DIR)/pin_order.rst: $(VIEWS_WORK)/pins.txt $(VIEWS_SCRIPTS)/pin_table.py $(SCRIPTS_DIR)/pins.tcl
	$(PYTHON) $(VIEWS_SCRIPTS)/pin_table.py $< $(VIEWS_STAGE) $@

# PARASITICS
$(VIEWS_WORK)/nominal.spef: $(VIEWS_SOURCE) $(VIEWS_SCRIPTS)/extract.tcl $(RCX_RULES)
	$(call run_view,$(VIEWS_SCRIPTS)/extract.tcl,extract,VIEW_DB=$(VIEWS_DB) VIEW_SPEF=$@)

$(DESIGN_VIEWS)_%.spef: $(VIEWS_WORK)/nominal.spef
	@test -n "$(SPEF_SCALE_$*)" || { echo "views: no capacitance scale for corner $*"; exit 1; }
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@
	@grep -qx '\*C_UNIT $(SPEF_SCALE_$*) PF' $@ || { echo "views: $< has no '*C_UNIT 1 PF' line to scale"; rm -f $@; exit 1; }

# CONSTRAINTS
# The project constraints are read on the routed block, and their port
# delays, which count from a reference register's clock arrival, are
# written as plain numbers for each corner.
SDC_SOURCE_func = $(SDC_FILE)
SDC_SOURCE_shift = $(SDC_SHIFT_FILE)

$(VIEWS_WORK)/%.sdc_raw $(VIEWS_WORK)/%.arrivals $(VIEWS_WORK)/%.project_slacks : $(VIEWS_SOURCE) \
    $(DESIGN_VIEWS)_$$(word 2,$$(subst _, ,$$*)).spef $(VIEWS_SCRIPTS)/sdc.tcl $(SDC_FILE) $(SDC_SHIFT_FILE)
	$(call run_view,$(VIEWS_SCRIPTS)/sdc.tcl,sdc_$*,VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEW_DB=$(VIEWS_DB) \
	  VIEW_SDC=$(SDC_SOURCE_$(word 1,$(subst _, ,$*))) VIEW_SPEF=$(DESIGN_VIEWS)_$(word 2,$(subst _, ,$*)).spef \
	  VIEW_SDC_RAW=$(VIEWS_WORK)/$*.sdc_raw VIEW_ARRIVALS=$(VIEWS_WORK)/$*.arrivals \
	  VIEW_SLACKS=$(VIEWS_WORK)/$*.project_slacks)

$(DESIGN_VIEWS)_%.sdc: $(VIEWS_WORK)/%.sdc_raw $(VIEWS_WORK)/%.arrivals $(VIEWS_SCRIPTS)/standalone_sdc.py
	$(PYTHON) $(VIEWS_SCRIPTS)/standalone_sdc.py $(VIEWS_WORK)/$*.sdc_raw $(VIEWS_WORK)/$*.arrivals \
	  $(SDC_SOURCE_$(word 1,$(subst _, ,$*))) $@

# The standalone constraints, timed on the block, must give the slack of
# the project constraints at every port.
$(VIEWS_WORK)/%.standalone_slacks: $(DESIGN_VIEWS)_%.sdc $(VIEWS_SCRIPTS)/block_slacks.tcl
	$(call run_view,$(VIEWS_SCRIPTS)/block_slacks.tcl,standalone_$*,VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEW_DB=$(VIEWS_DB) \
	  VIEW_SDC=$< VIEW_SPEF=$(DESIGN_VIEWS)_$(word 2,$(subst _, ,$*)).spef VIEW_SLACKS=$@)

# TIMING MODELS
# A model is written from the standalone functional constraints without the
# input driving cells, the timing derates and the clock uncertainty. The top
# sets its own drivers, derates and uncertainty, and would otherwise count
# the block's a second time. The block is timed with the same constraints
# for the comparison.
MODEL_CONSTRAINTS = $(PYTHON) $(CURDIR)/checks/model_constraints.py

$(VIEWS_WORK)/func_%.model_sdc: $(DESIGN_VIEWS)_func_%.sdc $(VIEWS_SCRIPTS)/model_sdc.py $(CURDIR)/checks/model_constraints.py
	$(PYTHON) $(VIEWS_SCRIPTS)/model_sdc.py $< $@
	@$(MODEL_CONSTRAINTS) --label "model constraints, $*" $@ > $@.check || { cat $@.check; rm -f $@; exit 1; }

$(DESIGN_VIEWS)_%.lib $(VIEWS_WORK)/%.block_slacks : $(VIEWS_WORK)/func_%.model_sdc $(DESIGN_VIEWS)_%.spef \
    $(VIEWS_SCRIPTS)/model.tcl
	$(call run_view,$(VIEWS_SCRIPTS)/model.tcl,model_$*,VIEW_CORNER=$* VIEW_DB=$(VIEWS_DB) VIEW_SDC=$< \
	  VIEW_SPEF=$(DESIGN_VIEWS)_$*.spef VIEW_MODEL=$(DESIGN_VIEWS)_$*.lib VIEW_SLACKS=$(VIEWS_WORK)/$*.block_slacks)

$(VIEWS_WORK)/%_wrapper.v: $(DESIGN_VIEWS)_%.lib $(VIEWS_SCRIPTS)/model_wrapper.py
	$(PYTHON) $(VIEWS_SCRIPTS)/model_wrapper.py $< $(DESIGN_NAME) $(DESIGN_NAME)_model_check $@

$(VIEWS_WORK)/%.model_slacks: $(DESIGN_VIEWS)_%.lib $(VIEWS_WORK)/%_wrapper.v $(VIEWS_WORK)/func_%.model_sdc \
    $(DESIGN_VIEWS).lef $(VIEWS_SCRIPTS)/model_check.tcl
	$(call run_view,$(VIEWS_SCRIPTS)/model_check.tcl,model_check_$*,VIEW_CORNER=$* VIEW_MODEL=$< VIEW_LEF=$(DESIGN_VIEWS).lef \
	  VIEW_WRAPPER=$(VIEWS_WORK)/$*_wrapper.v VIEW_WRAPPER_TOP=$(DESIGN_NAME)_model_check \
	  VIEW_SDC=$(VIEWS_WORK)/func_$*.model_sdc VIEW_SLACKS=$@)

# CHECKS
PORT_TIMING = $(PYTHON) $(CURDIR)/checks/port_timing.py

views-check: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/$(corner).block_slacks $(VIEWS_WORK)/$(corner).model_slacks \
               $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/$(mode)_$(corner).project_slacks \
                 $(VIEWS_WORK)/$(mode)_$(corner).standalone_slacks))
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  for mode in $(VIEWS_MODES); do \
	    $(PORT_TIMING) --label "standalone $$mode constraints, $$corner" --tolerance $(SDC_TOLERANCE) \
	      --arrivals $(VIEWS_WORK)/$${mode}_$$corner.arrivals \
	      $(VIEWS_WORK)/$${mode}_$$corner.project_slacks $(VIEWS_WORK)/$${mode}_$$corner.standalone_slacks \
	      > $(VIEWS_DIR)/check_sdc_$${mode}_$$corner.txt || status=1; \
	    tail -1 $(VIEWS_DIR)/check_sdc_$${mode}_$$corner.txt; \
	  done; \
	  $(MODEL_CONSTRAINTS) --label "timing model constraints, $$corner" $(VIEWS_WORK)/func_$$corner.model_sdc \
	    > $(VIEWS_DIR)/check_model_sdc_$$corner.txt || status=1; \
	  tail -1 $(VIEWS_DIR)/check_model_sdc_$$corner.txt; \
	  $(PORT_TIMING) --label "timing model, $$corner" --tolerance $(MODEL_TOLERANCE) --skip-bounds \
	    $(VIEWS_WORK)/$$corner.block_slacks $(VIEWS_WORK)/$$corner.model_slacks \
	    > $(VIEWS_DIR)/check_model_$$corner.txt || status=1; \
	  tail -1 $(VIEWS_DIR)/check_model_$$corner.txt; \
	done; exit $$status

# Spoilt copies of the model's slacks, each of which the comparison must
# reject. Spoilt copies of the model constraints, the standalone
# constraints with their derates and a missing file must fail the
# constraints check.
VIEWS_BAD_DIR = $(VIEWS_DIR)/bad
views-bad: $(VIEWS_WORK)/slow.block_slacks $(VIEWS_WORK)/slow.model_slacks $(VIEWS_WORK)/func_slow.model_sdc \
    $(DESIGN_VIEWS)_func_slow.sdc
	@mkdir -p $(VIEWS_BAD_DIR)
	@names=$$($(PYTHON) $(CURDIR)/tests/cases/views_bad/make_bad_slacks.py $(VIEWS_WORK)/slow.model_slacks \
	  $(VIEWS_BAD_DIR)) && test -n "$$names" || exit 1; \
	for name in $$names; do \
	  if $(PORT_TIMING) --label $$name --tolerance $(MODEL_TOLERANCE) --skip-bounds $(VIEWS_WORK)/slow.block_slacks \
	      $(VIEWS_BAD_DIR)/$$name.slacks > $(VIEWS_BAD_DIR)/$$name.out; then \
	    echo "$$name: PASSED A BAD INPUT"; exit 1; \
	  else echo "$$name: rejected, $$(tail -1 $(VIEWS_BAD_DIR)/$$name.out)"; fi; \
	done
	@names=$$($(PYTHON) $(CURDIR)/tests/cases/views_bad/make_bad_model_sdc.py $(VIEWS_WORK)/func_slow.model_sdc \
	  $(VIEWS_BAD_DIR)/model_sdc) && test -n "$$names" || exit 1; \
	cp $(DESIGN_VIEWS)_func_slow.sdc $(VIEWS_BAD_DIR)/model_sdc/standalone_constraints.sdc; \
	rm -f $(VIEWS_BAD_DIR)/model_sdc/missing_file.sdc; \
	for name in $$names standalone_constraints missing_file; do \
	  if $(MODEL_CONSTRAINTS) --label $$name $(VIEWS_BAD_DIR)/model_sdc/$$name.sdc \
	      > $(VIEWS_BAD_DIR)/model_sdc/$$name.out; then \
	    echo "$$name: PASSED A BAD INPUT"; exit 1; \
	  else echo "$$name: rejected, $$(tail -1 $(VIEWS_BAD_DIR)/model_sdc/$$name.out)"; fi; \
	done

# LANE REPORT
# The report is written into the build, so that a sign-off run finds the
# checkout as it was committed. The copy in doc/ is taken from the run that
# the README quotes.
LANE_DIR = $(VIEWS_DIR)/lane
LANE_REPORT = $(VIEWS_DIR)/lane_report.rst

$(LANE_DIR)/lane_%.txt: $(VIEWS_SOURCE) $(DESIGN_VIEWS)_%.spef $(SCRIPTS_DIR)/lane_report.tcl $(SDC_FILE)
	@mkdir -p $(@D)
	rm -f $@
	$(call run_view,$(SCRIPTS_DIR)/lane_report.tcl,lane_$*,VIEW_CORNER=$* LANE_DB=$(VIEWS_DB) LANE_SPEF=$(DESIGN_VIEWS)_$*.spef \
	  LANE_OUT=$@)

lane-report: $(LANE_DIR)/lane_slow.txt $(LANE_DIR)/lane_fast.txt
	$(PYTHON) $(CURDIR)/checks/lane_report.py $^ --stage $(VIEWS_STAGE) --output $(LANE_REPORT)

# Each bad case must be rejected: limits tightened below the measured
# figures, spoilt copies of the measurements, and a database that does not
# exist.
LANE_BAD_DIR = $(VIEWS_DIR)/lane_bad
LANE_TIGHT = --limit lane_spread=0.001 --limit capture_slack=5.0
lane_report_bad = $(PYTHON) $(CURDIR)/checks/lane_report.py $(1) $(2) --stage $(VIEWS_STAGE) \
  --output $(LANE_BAD_DIR)/$(3).rst $(4) > $(LANE_BAD_DIR)/$(3).out

lane-report-bad: $(LANE_DIR)/lane_slow.txt $(LANE_DIR)/lane_fast.txt
	@mkdir -p $(LANE_BAD_DIR)
	@$(call expect_failure,tightened limits,$(call lane_report_bad,$(LANE_DIR)/lane_slow.txt,$(LANE_DIR)/lane_fast.txt,tight,$(LANE_TIGHT)))
	@names=$$($(PYTHON) $(CURDIR)/tests/cases/lane_report_bad/make_bad_measurements.py $(LANE_DIR)/lane_slow.txt \
	  $(LANE_DIR)/lane_fast.txt $(LANE_BAD_DIR)) && test -n "$$names" || exit 1; \
	for name in $$names; do \
	  $(call expect_failure,$$name,$(call lane_report_bad,$(LANE_BAD_DIR)/$${name}_slow.txt,$(LANE_BAD_DIR)/$${name}_fast.txt,$$name)); \
	done
	@$(call expect_failure,missing database,( VIEW_CORNER=slow LANE_DB=$(RESULTS_DIR)/missing.odb \
	  LANE_SPEF=$(DESIGN_VIEWS)_slow.spef LANE_OUT=$(LANE_BAD_DIR)/missing_slow.txt \
	  $(call run_layout,$(SCRIPTS_DIR)/lane_report.tcl,$(LANE_BAD_DIR)/missing.log) ))

# PIN TABLE DOCUMENT
# The committed table is a copy of the built one, which sign-off compares.
pin-order: $(VIEWS_DIR)/pin_order.rst
	cp $< $(CURDIR)/doc/pin_order.rst
