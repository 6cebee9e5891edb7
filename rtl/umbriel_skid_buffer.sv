// Two-entry skid buffer with registered outputs and a registered ready.
module umbriel_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_last,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_last
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             skid_last;
  logic             accept;
  logic             out_free;
  logic             skid_valid_next;

  assign accept   = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;

  // A word that arrives while the output is stalled goes to the skid entry,
  // and ready drops one cycle later, so ready never depends on out_ready
  // within a cycle.
  assign skid_valid_next = out_free ? 1'b0 : (skid_valid | accept);

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_last <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
        out_last <= skid_last;
      end else if (accept) begin
        out_data <= in_data;
        out_last <= in_last;
      end
    end
  end

  // SKID ENTRY
  always_ff @(posedge clk) begin
    if (!out_free && accept) begin
      skid_data <= in_data;
      skid_last <= in_last;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  assert property (@(posedge clk) !rst_n |-> !in_ready && !out_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !(skid_valid && in_ready));
`endif

endmodule
