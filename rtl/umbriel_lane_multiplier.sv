// Signed multiplier reduced to a registered sum row and carry row.
module umbriel_lane_multiplier #(
  parameter int A_BITS   = 12,
  parameter int B_BITS   = 12,
  parameter int OUT_BITS = A_BITS + B_BITS
) (
  input  logic                     clk,
  input  logic signed [A_BITS-1:0] a,
  input  logic signed [B_BITS-1:0] b,
  output logic [OUT_BITS-1:0]      sum,
  output logic [OUT_BITS-1:0]      carry
);

  // The product modulo 2^OUT_BITS is sum + carry. The final adder belongs to
  // the next stage, so that the carry-save tree has a cycle of its own.

  localparam int ROWS = B_BITS + 1;

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      if (count > 2) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  function automatic int levels_needed();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = levels_needed();

  // Baugh-Wooley correction 2^(A-1) + 2^(B-1) - 2^(A+B-1)
  localparam longint CORRECTION = (longint'(1) << (A_BITS - 1)) + (longint'(1) << (B_BITS - 1))
                                - (longint'(1) << (A_BITS + B_BITS - 1));

  // PARTIAL PRODUCTS
  // Rows hold only their own A_BITS bits, with the sign terms inverted, so the
  // tree carries no sign extension.
  logic [OUT_BITS-1:0] tree [LEVELS+1][ROWS] /* verilator split_var */;

  for (genvar row = 0; row < B_BITS; row++) begin : g_row
    logic [A_BITS-1:0] bits;
    for (genvar column = 0; column < A_BITS; column++) begin : g_column
      if ((row == B_BITS - 1) != (column == A_BITS - 1)) begin : g_inverted
        assign bits[column] = ~(a[column] & b[row]);
      end else begin : g_plain
        assign bits[column] = a[column] & b[row];
      end
    end
    assign tree[0][row] = OUT_BITS'(bits) << row;
  end
  assign tree[0][B_BITS] = OUT_BITS'(CORRECTION);

  // CARRY-SAVE TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT   = rows_at(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [OUT_BITS-1:0] x;
      logic [OUT_BITS-1:0] y;
      logic [OUT_BITS-1:0] z;
      assign x = tree[level][3*group];
      assign y = tree[level][3*group+1];
      assign z = tree[level][3*group+2];
      assign tree[level+1][2*group]   = x ^ y ^ z;
      assign tree[level+1][2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign tree[level+1][row - GROUPS] = tree[level][row];
    end

    for (genvar row = NEXT; row < ROWS; row++) begin : g_unused
      assign tree[level+1][row] = '0;
    end
  end

  always_ff @(posedge clk) begin
    sum   <= tree[LEVELS][0];
    carry <= tree[LEVELS][1];
  end

endmodule
