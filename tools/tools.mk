# SYNTHESIS
# $(call run_synth,LOG)
SYNTH_TOOL = gatesyn
SYNTH_SCRIPT = $(CURDIR)/tools/synth.tcl
run_synth = $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1) 2>&1 || { tail -40 $(1); exit 1; }

# PLACE AND ROUTE
# $(call run_layout,SCRIPT,LOG)
LAYOUT_TOOL = laypnr
run_layout = $(LAYOUT_TOOL) -no_splash -exit -threads $(NUM_CORES) -log $(2) $(1) > /dev/null 2>&1 || { tail -40 $(2); exit 1; }
# The router's repair on extracted wires, which flow/route.tcl sources on a
# level that sets ECO_SETUP_SLACK_MARGIN
export ROUTED_REPAIR_SCRIPT = $(CURDIR)/tools/routed_repair.tcl

# SIMULATION
# $(call run_sim,FILELIST,TOP,SEED)
SIM_TOOL = poppy
run_sim = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# EQUIVALENCE
# $(call run_equiv,JOB)
EQUIV_TOOL = eqcheck
run_equiv = $(EQUIV_TOOL) --config $(1)

# VERSIONS
.PHONY: tool-versions
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) --version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version

# EQUIVALENCE CHECK
# The last netlist of a level's flow, scan chains stitched, is proved against
# the RTL with the functional mode held. The tool refuses a path through a
# link and inputs in its working folder, so it runs in the real build folder
# and reads from in/ below it.
#
# The proof has two steps under the same clocks, resets and constants: the
# RTL reference against the synthesized netlist, guided by the synthesis
# stages, then the synthesized netlist against the routed one. Each step
# claims mode replace, so every run of the routed netlist from reset is a run
# of the RTL. One job from the RTL straight to a laid-out netlist found no
# register relation in 840 s, because the stages lead to the synthesized
# netlist and placement repair rebuffers, clones and resizes its gates.
#
# A level's settings file, read before this one, may set its own clocks,
# resets, constants, removed ports and the stage of its last netlist. The
# flat block's are the defaults.
EQUIV_DIR = $(FLOW_BUILD)/eqcheck
EQUIV_JOB = $(CURDIR)/tools/eqcheck_job.py
EQUIV_CLOCKS ?= core_clk fe0_clk fe1_clk scan_clk
EQUIV_RESETS ?= core_rst_n=0 fe0_rst_n=0 fe1_rst_n=0
EQUIV_RESET_CYCLES = 4
EQUIV_CONSTANTS ?= scan_en=0 scan_mode=0
EQUIV_REMOVED_PORTS ?= scan_out
# Scan inputs of hardened blocks, as MODULE.PIN, tied low in the laid-out
# netlist's copy as the RTL ties them (tools/eqcheck_job.py, tie_block_pins)
EQUIV_TIED_BLOCK_PINS ?=
EQUIV_NETLIST_STAGE ?= 6_final
EQUIV_WALL = 840
EQUIV_TIMEOUT = 900
EQUIV_THREADS = $(NUM_CORES)
EQUIV_SETTINGS = DESIGN_NAME EQUIV_CLOCKS EQUIV_RESETS EQUIV_RESET_CYCLES EQUIV_CONSTANTS EQUIV_WALL EQUIV_THREADS

# The flow's folders are set after this file is included. The rules below
# are therefore patterns on the build folder, and their prerequisites are
# expanded a second time.
.SECONDEXPANSION:
.NOTINTERMEDIATE: %/eqcheck/in/netlist.v %/eqcheck/in/synth.v %/eqcheck/in/reference.v %/eqcheck_netlist.sha \
                  %/eqcheck_synth.sha %/eqcheck_reference.sha %/eqcheck_job.sha %/eqcheck/in/netlist_fault.v \
                  %/eqcheck/job_synth.yaml %/eqcheck/job_layout.yaml %/eqcheck/job_fault.yaml %/eqcheck_fault.sha
.PHONY: equivalence equivalence-fault

# $(call equiv_job,JOB,GOLDEN,NETLIST,LABEL,EXTRA)
equiv_job = $(PYTHON) $(EQUIV_JOB) job $(1) --top $(DESIGN_NAME) \
  --golden $(2) --boxes in/reference.v.boxes --netlist $(3) \
  --liberty $(SLOW_LIB_FILES) --clock $(EQUIV_CLOCKS) \
  --reset $(EQUIV_RESETS) --reset-cycles $(EQUIV_RESET_CYCLES) --constant $(EQUIV_CONSTANTS) \
  --wall $(EQUIV_WALL) --threads $(EQUIV_THREADS) --report $(4).json --log $(4).log $(5)

# $(call run_equiv_in,JOB,LABEL) leaves the exit code in the shell variable status.
run_equiv_in = cd "$$(realpath $(EQUIV_DIR))" || exit 1; started=$$SECONDS; \
  timeout $(EQUIV_TIMEOUT) $(call run_equiv,$(1)) > $(2).out 2>&1; status=$$?; \
  verdict=$$(grep -h 'Verdict:' $(2).out | tail -1 | sed 's/.*Verdict: //'); \
  echo "equivalence $(2): exit $$status in $$((SECONDS - started)) s, $${verdict:-no verdict} ($(EQUIV_DIR)/$(2).out)"

# Synthesized netlist
%/eqcheck_synth.sha: $$(RESULTS_DIR)/1_synth.v FORCE
	$(call content_stamp,$< $(EQUIV_JOB),$(call settings,EQUIV_REMOVED_PORTS))

%/eqcheck/in/synth.v: $$(STAMP_DIR)/eqcheck_synth.sha
	@mkdir -p $(@D)
	$(PYTHON) $(EQUIV_JOB) strip $(RESULTS_DIR)/1_synth.v $@ $(EQUIV_REMOVED_PORTS)

# Last netlist of the level's flow, the routed one with fill and antenna
# cells (6_final)
EQUIV_NETLIST_DB = $(RESULTS_DIR)/$(EQUIV_NETLIST_STAGE).odb

%/eqcheck_netlist.sha: $$(EQUIV_NETLIST_DB) FORCE
	$(call content_stamp,$< $(EQUIV_JOB),$(call settings,EQUIV_NETLIST_STAGE EQUIV_REMOVED_PORTS EQUIV_TIED_BLOCK_PINS))

%/eqcheck/in/netlist.v: $$(STAMP_DIR)/eqcheck_netlist.sha
	@mkdir -p $(@D) $(LOG_DIR)
	echo 'write_verilog $(EQUIV_DIR)/$(EQUIV_NETLIST_STAGE).v' | \
	  $(LAYOUT_TOOL) -no_splash -exit -db $(EQUIV_NETLIST_DB) -log $(LOG_DIR)/eqcheck_netlist.log /dev/stdin \
	  > /dev/null 2>&1 || { tail -20 $(LOG_DIR)/eqcheck_netlist.log; exit 1; }
	$(PYTHON) $(EQUIV_JOB) strip $(EQUIV_DIR)/$(EQUIV_NETLIST_STAGE).v $@ $(EQUIV_REMOVED_PORTS) \
	  $(if $(EQUIV_TIED_BLOCK_PINS),--tie $(EQUIV_TIED_BLOCK_PINS))

# RTL reference
# It is elaborated with the level's macros and black boxes, as in synthesis.
# A hardened module whose Liberty is read stays a cell, as the SRAMs do, and
# both steps compare it at its pins.
%/eqcheck_reference.sha: FORCE
	$(call content_stamp,$(VERILOG_FILES) $(SLOW_LIB_FILES),$(call settings,DESIGN_NAME VERILOG_INCLUDE_DIRS VERILOG_DEFINES SYNTH_BLACKBOXES EQUIV_REMOVED_PORTS))

%/eqcheck/in/reference.v: $$(STAMP_DIR)/eqcheck_reference.sha
	@mkdir -p $(@D) $(LOG_DIR)
	$(SYNTH_TOOL) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIB_FILES)) \
	  $(addprefix -D ,$(VERILOG_DEFINES)) $(addprefix --blackbox ,$(SYNTH_BLACKBOXES)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) $(addprefix -I ,$(VERILOG_INCLUDE_DIRS)) \
	  --threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/reference.findings -o $@ $(VERILOG_FILES) \
	  > $(LOG_DIR)/eqcheck_reference.log 2>&1 || { tail -20 $(LOG_DIR)/eqcheck_reference.log; exit 1; }

# Jobs
# The reference reads past the end of some arrays, so its x may take any
# value (golden_x dont_care). The synthesized netlist has no x, and the
# second step keeps the strict default.
EQUIV_SYNTH_OPTIONS = --word-cells --golden-x dont_care --hints $$(realpath $(SYNTH_DIR)/stages)

%/eqcheck_job.sha: $$(RESULTS_DIR)/1_synth.v FORCE
	$(call content_stamp,$(EQUIV_JOB) $(SLOW_LIB_FILES),$(call settings,$(EQUIV_SETTINGS)))

%/eqcheck/job_synth.yaml: $$(STAMP_DIR)/eqcheck_job.sha
	@mkdir -p $(@D)
	@test -f $(SYNTH_DIR)/stages/hints.lec || { echo "equivalence: no synthesis stages in $(SYNTH_DIR)/stages"; exit 1; }
	cd $(@D) && $(call equiv_job,job_synth.yaml,in/reference.v,in/synth.v,synth,$(EQUIV_SYNTH_OPTIONS))

%/eqcheck/job_layout.yaml: $$(STAMP_DIR)/eqcheck_job.sha
	@mkdir -p $(@D)
	cd $(@D) && $(call equiv_job,job_layout.yaml,in/synth.v,in/netlist.v,layout)

# Only exit 0 is a proof, and both steps must give it. Exit 2, no answer
# within the budget, fails too.
equivalence: $$(EQUIV_DIR)/in/reference.v $$(EQUIV_DIR)/in/synth.v $$(EQUIV_DIR)/in/netlist.v \
         $$(EQUIV_DIR)/job_synth.yaml $$(EQUIV_DIR)/job_layout.yaml
	@$(call run_equiv_in,job_synth.yaml,synth); synth_status=$$status; \
	  $(call run_equiv_in,job_layout.yaml,layout); \
	  test $$synth_status -eq 0 && test $$status -eq 0

# FAULTY NETLIST
# One two-input NAND of the routed netlist becomes a NOR, and the second step
# must find the difference (exit 1). The gate is the first NAND in the data
# cone of a register that drives an output port and that a free input reaches,
# so that a short trace from reset can show the difference at the port. Such a
# swap can leave the function unchanged, as it did on the tile at 3d2d33d, so
# a candidate that is proved equal (exit 0) is reported and the next one is
# taken, up to EQUIV_FAULT_TRIES; any other exit fails.
EQUIV_FAULT_TRIES = 4
EQUIV_FAULT_FROM = sg13g2_nand2_1
EQUIV_FAULT_TO = sg13g2_nor2_1
EQUIV_FAULT_SCRIPT = $(CURDIR)/tests/cases/equivalence_fault/make_fault.py
EQUIV_HELD_INPUTS = $(EQUIV_CLOCKS) $(foreach item,$(EQUIV_RESETS) $(EQUIV_CONSTANTS),$(firstword $(subst =, ,$(item))))

%/eqcheck_fault.sha: FORCE
	$(call content_stamp,$(EQUIV_FAULT_SCRIPT) $(SLOW_LIB_FILES),$(call settings,EQUIV_FAULT_FROM EQUIV_FAULT_TO EQUIV_HELD_INPUTS))

%/eqcheck/in/netlist_fault.v: %/eqcheck/in/netlist.v $$(STAMP_DIR)/eqcheck_fault.sha
	$(PYTHON) $(EQUIV_FAULT_SCRIPT) $< $@ --liberty $(SLOW_LIB_FILES) --from-cell $(EQUIV_FAULT_FROM) \
	  --to-cell $(EQUIV_FAULT_TO) --data-pin D --held $(EQUIV_HELD_INPUTS)
	@! cmp -s $< $@ || { echo "equivalence: the faulty netlist is unchanged"; rm -f $@; exit 1; }

%/eqcheck/job_fault.yaml: %/eqcheck/job_layout.yaml
	cd $(@D) && $(call equiv_job,job_fault.yaml,in/synth.v,in/netlist_fault.v,fault)

equivalence-fault: $$(EQUIV_DIR)/in/synth.v $$(EQUIV_DIR)/in/netlist_fault.v $$(EQUIV_DIR)/in/reference.v \
               $$(EQUIV_DIR)/job_fault.yaml
	@for skip in $$(seq 0 $$(($(EQUIV_FAULT_TRIES) - 1))); do \
	  $(PYTHON) $(EQUIV_FAULT_SCRIPT) $(EQUIV_DIR)/in/netlist.v $(EQUIV_DIR)/in/netlist_fault.v --liberty $(SLOW_LIB_FILES) \
	    --from-cell $(EQUIV_FAULT_FROM) --to-cell $(EQUIV_FAULT_TO) --data-pin D --held $(EQUIV_HELD_INPUTS) \
	    --skip $$skip || exit 1; \
	  ( $(call run_equiv_in,job_fault.yaml,fault); \
	    grep -h -e 'Found difference for' -e 'diagnosis: suspect' fault.out | sed 's/.*\] /  /'; exit $$status ); \
	  status=$$?; \
	  if [ $$status -eq 1 ]; then echo "equivalence fault: the swapped gate was found"; exit 0; fi; \
	  if [ $$status -ne 0 ]; then exit 1; fi; \
	  echo "equivalence fault: candidate $$skip leaves the function unchanged (proved equal), the next one is taken"; \
	done; \
	echo "equivalence fault: no candidate of $(EQUIV_FAULT_TRIES) changed the function"; exit 1

# SIMULATION THREADS
# $(call sim_threads,N) caps the threads of a simulation run and of its build.
sim_threads = --threads $(1) --build-threads $(1)

# CELLS BY UNIT
# A second synthesis keeps every module whole, so that each unit's cells can
# be counted for the specification's size table. Nothing is optimized across
# the module ports, so its total is a little above the flat synthesis.
UNIT_CELLS_DIR = $(FLOW_BUILD)/unit_cells
.PHONY: unit-cells
unit-cells:
	@mkdir -p $(UNIT_CELLS_DIR)
	UNIT_COUNT_DIR=$(UNIT_CELLS_DIR) $(SYNTH_TOOL) $(CURDIR)/tools/unit_cells.tcl > $(UNIT_CELLS_DIR)/synth.log 2>&1 \
	  || { tail -40 $(UNIT_CELLS_DIR)/synth.log; exit 1; }
	$(PYTHON) $(CURDIR)/tools/unit_cells.py $(UNIT_CELLS_DIR)/cells.rpt $(DESIGN_NAME) | tee $(UNIT_CELLS_DIR)/units.txt

# CELLS OF ONE UNIT
# One module is synthesized alone with its own parameters, for a unit whose
# size follows a parameter of its own, for example
#   make unit-alone UNIT_TOP=umbriel_estimator UNIT_PARAMETERS=CHANNELS=12
# Its submodules are kept whole as in the count by unit, and the table lists
# each of them.
UNIT_TOP ?=
UNIT_PARAMETERS ?=
UNIT_CLOCK_PORT ?= clk
UNIT_ALONE_DIR ?= $(FLOW_BUILD)/unit_alone/$(UNIT_TOP)
.PHONY: unit-alone
unit-alone:
	@test -n "$(UNIT_TOP)" || { echo "unit-alone: UNIT_TOP is not set"; exit 1; }
	@mkdir -p $(UNIT_ALONE_DIR)
	UNIT_TOP=$(UNIT_TOP) UNIT_PARAMETERS="$(UNIT_PARAMETERS)" UNIT_CLOCK_PORT=$(UNIT_CLOCK_PORT) \
	  UNIT_COUNT_DIR=$(UNIT_ALONE_DIR) $(SYNTH_TOOL) $(CURDIR)/tools/unit_alone.tcl > $(UNIT_ALONE_DIR)/synth.log 2>&1 \
	  || { tail -40 $(UNIT_ALONE_DIR)/synth.log; exit 1; }
	$(PYTHON) $(CURDIR)/tools/unit_cells.py --modules $(UNIT_ALONE_DIR)/cells.rpt $(UNIT_TOP) | tee $(UNIT_ALONE_DIR)/units.txt

# PORTS
# $(call run_ports,MODULE,JSON,LOG) writes the ports of one module of the
# level's RTL as JSON.
run_ports = $(SYNTH_TOOL) ports --top $(1) $(addprefix -D ,$(VERILOG_DEFINES)) $(addprefix -I ,$(VERILOG_INCLUDE_DIRS)) \
  -o $(2) $(VERILOG_FILES) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
