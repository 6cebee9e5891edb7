# FOUR-STATE CHECK AT SIX LANES
# The two-lane testbench runs on the six-lane top, with the RTL list and the
# defines of its design file. A check bound into every lane tile holds the
# tile's pins to the rule of the block's ports, and the state of the whole
# design is dumped once after the lane traffic and listed where unknown.
XCHECK12_DESIGN = designs/umbriel_pcr12.json
XCHECK12_BUILD ?= $(CURDIR)/build/checks12/xcheck12
XCHECK12_SEED ?= 1
XCHECK12_THREADS ?= 2
XCHECK12_SCRIPT = $(PYTHON) $(CURDIR)/tests/xcheck/xcheck12.py
XCHECK12_REPORT = grep -E '^(BENCH|LANE_STATUS|core reset|xcheck:)| FAIL ' $(1) | head -30; \
  echo "$$(grep -c '^ERROR' $(1)) error messages from the RTL and the testbench ($(1))"

# $(call xcheck12_run,FILELIST,LOG,PLUSARGS) leaves the exit code in the shell variable status.
xcheck12_run = $(call run_sim,$(1),xcheck_tb,$(XCHECK12_SEED)) $(call sim_threads,$(XCHECK12_THREADS)) $(3) \
  > $(2) 2>&1; status=$$?

.PHONY: xcheck12 xcheck12-bad

$(XCHECK12_BUILD)/files.f: $(XCHECK12_DESIGN) $(CURDIR)/tests/xcheck/xcheck12.f FORCE
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  print("\n".join(["+define+" + item for item in design.get("defines") or []] + design["files"]))' \
	  $(XCHECK12_DESIGN) > $@.new && grep -q '^rtl/' $@.new \
	  || { echo "xcheck12: $(XCHECK12_DESIGN) gives no RTL files"; rm -f $@.new; exit 1; }
	@echo '-f tests/xcheck/xcheck12.f' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

xcheck12: $(XCHECK12_BUILD)/files.f
	@rm -f $(XCHECK12_BUILD)/end_state.vcd
	@$(call xcheck12_run,$<,$(XCHECK12_BUILD)/xcheck12.log,+unknown_snapshot=$(XCHECK12_BUILD)/end_state.vcd); \
	  $(call XCHECK12_REPORT,$(XCHECK12_BUILD)/xcheck12.log); \
	  $(XCHECK12_SCRIPT) unknown $(XCHECK12_BUILD)/end_state.vcd --report $(XCHECK12_BUILD)/unknown_state.txt; \
	  listed=$$?; \
	  $(XCHECK12_SCRIPT) result $(XCHECK12_BUILD)/xcheck12.log --status $$status --design $(XCHECK12_DESIGN); \
	  test $$? -eq 0 && test $$listed -eq 0

# FAULTY INPUTS
# Each run must fail, and for its own reason: the core left without reset
# gives unknown outputs at the block's ports, and tile 3's open-channel pins
# driven unknown for eight cycles are found by tile 3's pin check alone,
# while the ports stay known.
$(XCHECK12_BUILD)/files_tile_fault.f: $(XCHECK12_BUILD)/files.f
	@printf '%s\n' '-f $<' 'tests/xcheck/xcheck_tile_fault.sv' > $@

xcheck12-bad: $(XCHECK12_BUILD)/files.f $(XCHECK12_BUILD)/files_tile_fault.f
	@log=$(XCHECK12_BUILD)/no_core_reset.log; \
	  $(call xcheck12_run,$(XCHECK12_BUILD)/files.f,$$log,+skip_core_reset); \
	  $(XCHECK12_SCRIPT) result $$log --status $$status --design $(XCHECK12_DESIGN) > $$log.result; \
	  verdict=$$?; grep -E '^(FAIL|ERROR|XCHECK)' $$log.result | head -8; \
	  test $$verdict -eq 1 && grep -q '^BENCH FAIL' $$log && grep -q 'FAIL cmd_ready is x' $$log \
	  || { echo "xcheck12-bad: a core without reset passed"; exit 1; }; \
	  echo "xcheck12-bad: the core without reset was rejected"
	@log=$(XCHECK12_BUILD)/tile_fault.log; \
	  $(call xcheck12_run,$(XCHECK12_BUILD)/files_tile_fault.f,$$log,); \
	  $(XCHECK12_SCRIPT) result $$log --status $$status --design $(XCHECK12_DESIGN) > $$log.result; \
	  verdict=$$?; grep -E '^(FAIL|ERROR|XCHECK|  unknown)' $$log.result | head -8; \
	  test $$verdict -eq 1 && grep -q '^BENCH PASS' $$log \
	  && test "$$(grep -c '^FAIL tile' $$log.result)" -eq 1 && grep -q '^FAIL tile 3: ' $$log.result \
	  && test "$$(grep -c '^  unknown: ' $$log.result)" -eq 1 \
	  && grep -q '^  unknown: xcheck_tb.dut.g_lane\[3\].u_tile.flag_open ' $$log.result \
	  || { echo "xcheck12-bad: the unknown pins of tile 3 were not found, or not alone"; exit 1; }; \
	  echo "xcheck12-bad: the unknown pins of tile 3 were found at tile 3 alone"
