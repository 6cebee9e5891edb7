`timescale 1ns/1ps
// Faulty input for the six-lane four-state check: one tile input is driven unknown for a few cycles.
module xcheck_tile_fault;

  localparam int START_CYCLES = 1000;
  localparam int FAULT_CYCLES = 8;

  // Tile 3's open-channel inputs stand for a register of the top left
  // without reset. Only the pin check of tile 3 may report them.
  initial begin
    wait (xcheck_tb.checking && !xcheck_tb.in_reset);
    repeat (START_CYCLES) @(posedge xcheck_tb.core_clk);
    force xcheck_tb.dut.g_lane[3].u_tile.flag_open = 2'bxx;
    repeat (FAULT_CYCLES) @(posedge xcheck_tb.core_clk);
    release xcheck_tb.dut.g_lane[3].u_tile.flag_open;
  end

endmodule

bind xcheck_tb xcheck_tile_fault u_xcheck_tile_fault ();
