// FEC stream output stage, registered at the pins.
module umbriel_fec_port
  import umbriel_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic        beat_last,

  output logic        fec_valid,
  input  logic        fec_ready,
  output logic [63:0] fec_data,
  output logic        fec_last
);

  umbriel_skid_buffer #(.WIDTH(64)) u_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (beat_valid),
    .in_ready (beat_ready),
    .in_data  (beat_data),
    .in_last  (beat_last),
    .out_valid(fec_valid),
    .out_ready(fec_ready),
    .out_data (fec_data),
    .out_last (fec_last)
  );

  // PACKET CHECKS
`ifndef SYNTHESIS
  // Beats are counted at the pins. A header's type fixes where fec_last must
  // fall.
  localparam int SYMBOL_BEATS = 24;

  logic [4:0] beat_count;
  logic       symbol_packet;
  logic       fec_taken;
  logic [3:0] header_type;

  assign fec_taken   = fec_valid & fec_ready;
  assign header_type = fec_data[63:60];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count    <= '0;
      symbol_packet <= 1'b0;
    end else if (fec_taken) begin
      if (fec_last) begin
        beat_count <= '0;
      end else begin
        beat_count <= beat_count + 5'd1;
      end
      if (beat_count == 5'd0) begin
        symbol_packet <= header_type == FEC_SYMBOL;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   fec_taken && beat_count == 5'd0
                   |-> header_type == FEC_SYMBOL || header_type == FEC_ABORT || header_type == FEC_END);
  assert property (@(posedge clk) disable iff (!rst_n)
                   fec_taken && beat_count == 5'd0 && header_type != FEC_SYMBOL |-> fec_last);
  assert property (@(posedge clk) disable iff (!rst_n)
                   fec_taken && beat_count != 5'd0 && symbol_packet
                   |-> fec_last == (beat_count == 5'(SYMBOL_BEATS)));
`endif

endmodule
