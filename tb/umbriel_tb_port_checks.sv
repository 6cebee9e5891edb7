`timescale 1ns/1ps
// Protocol assertions on the block's core-domain ports.
module umbriel_tb_port_checks (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        cmd_valid,
  input logic        cmd_ready,
  input logic        evt_valid,
  input logic        evt_ready,
  input logic        evt_last,
  input logic [31:0] evt_data,
  input logic        fec_valid,
  input logic        fec_ready,
  input logic        fec_last,
  input logic [63:0] fec_data
);

  import umbriel_tb_pkg::*;

  // NOTHING ACCEPTED IN RESET
  always @(posedge core_clk) begin
    if (!core_rst_n && (cmd_ready !== 1'b0 || evt_valid !== 1'b0 || fec_valid !== 1'b0)) begin
      fail($sformatf("core in reset with cmd_ready %b, evt_valid %b, fec_valid %b", cmd_ready, evt_valid,
                     fec_valid));
    end
  end

  // Reset is asserted asynchronously, so the ports must drop before the next edge.
  always @(negedge core_rst_n) begin
    #1;
    if (!core_rst_n && (cmd_ready !== 1'b0 || evt_valid !== 1'b0 || fec_valid !== 1'b0)) begin
      fail("ports still active 1 ns after the core reset was asserted");
    end
  end

  // KNOWN CONTROLS
  assert property (@(posedge core_clk) core_rst_n |-> !$isunknown({cmd_ready, evt_valid, fec_valid}))
    else fail("cmd_ready, evt_valid or fec_valid unknown out of reset");

  assert property (@(posedge core_clk) core_rst_n && evt_valid |-> !$isunknown({evt_last, evt_data}))
    else fail($sformatf("event word %h (last %b) unknown while evt_valid", evt_data, evt_last));

  assert property (@(posedge core_clk) core_rst_n && fec_valid |-> !$isunknown({fec_last, fec_data}))
    else fail($sformatf("FEC beat %h (last %b) unknown while fec_valid", fec_data, fec_last));

  // STABLE WHILE STALLED
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
                   evt_valid && !evt_ready |=> evt_valid && $stable(evt_data) && $stable(evt_last))
    else fail("event word changed or withdrawn while stalled");

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
                   fec_valid && !fec_ready |=> fec_valid && $stable(fec_data) && $stable(fec_last))
    else fail("FEC beat changed or withdrawn while stalled");

endmodule
