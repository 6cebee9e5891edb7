# LANE TILE BENCH
# The tile's own bench, which the tile's sign-off runs as an extra bench
# beside the block bench. Its runs are read from the configuration, so both
# run the same list.
TILE_BENCH_BUILD = $(CURDIR)/build/tilemut/bench
TILE_BENCH_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TILE_BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/umbriel_lane_tile.json"))["files"]))' 2>/dev/null)
TILE_BENCH_RUNS := $(shell python3 -c 'import tomllib; print(" ".join(a.lstrip("+").replace(" +", ",").replace(" ", ",") for b in tomllib.load(open("signoff/umbriel_lane_tile.toml", "rb"))["extra_bench"] for a in b["plusargs"]))' 2>/dev/null)

.PHONY: tile-bench tile-bench-cases tile-bench-faults

tile-bench-cases:
	python3 tests/gen_tile_patterns.py

tile-bench:
	@test -n "$(TILE_BENCH_RTL)" || { echo "tile-bench: designs/umbriel_lane_tile.json gives no RTL files"; exit 1; }
	@test -n "$(TILE_BENCH_RUNS)" || { echo "tile-bench: no extra bench runs in signoff/umbriel_lane_tile.toml"; exit 1; }
	@test -n "$$PDK_ROOT" || { echo "tile-bench: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(TILE_BENCH_BUILD)
	verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module umbriel_lane_tile_tb -Mdir $(TILE_BENCH_BUILD)/obj -o bench \
	  $(TILE_BENCH_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(TILE_BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(TILE_BENCH_RTL) tb/tile/umbriel_lane_tile_tb.sv > $(TILE_BENCH_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(TILE_BENCH_BUILD)/build.log; exit 1; }
	@status=0; \
	for run in $(TILE_BENCH_RUNS); do \
	  log=$(TILE_BENCH_BUILD)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(TILE_BENCH_BUILD)/obj/bench $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=7.8125 > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'PASS %-24s %6.1f s\n' $$run $$seconds; \
	  else \
	    printf 'FAIL %-24s %6.1f s, see %s\n' $$run $$seconds $$log; grep -m 5 'BENCH FAIL' $$log; status=1; \
	  fi; \
	done; exit $$status

# Broken tiles and cases, each stopped by its own check
tile-bench-faults: tile-bench
	TILE_FAULTS_BUILD=$(CURDIR)/build/tilemut/faults tests/tile/faults.sh
