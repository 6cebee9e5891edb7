-f tests/xcheck/xcheck.f
tests/xcheck/xcheck_tile_pins.sv
tests/xcheck/xcheck_end_state.sv
