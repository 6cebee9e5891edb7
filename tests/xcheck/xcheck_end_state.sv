`timescale 1ns/1ps
// Lane count and unknown state at the end of the lane traffic, bound into the four-state testbench.
module xcheck_end_state;

  localparam int SETTLE_CYCLES = 2 * 96;   // two sample instants after the last round

  string snapshot;

  // The whole design is dumped once, at one time, so the file holds the
  // state of every signal there and no waveform.
  initial begin
    if ($value$plusargs("unknown_snapshot=%s", snapshot)) begin
      wait (xcheck_tb.lanes_running);
      wait (!xcheck_tb.lanes_running);
      repeat (SETTLE_CYCLES) @(posedge xcheck_tb.core_clk);
      $dumpfile(snapshot);
      $dumpvars(0, xcheck_tb.dut);
      $display("xcheck end state: written at core cycle %0d to %s", xcheck_tb.core_cycle, snapshot);
    end
  end

  final begin
    $display("xcheck channels: %0d from the ID register", xcheck_tb.channels);
  end

endmodule

bind xcheck_tb xcheck_end_state u_xcheck_end_state ();
