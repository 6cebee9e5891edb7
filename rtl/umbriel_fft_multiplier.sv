// Signed array multiplier reduced to a sum row and a carry row.
module umbriel_fft_multiplier #(
  parameter int A_BITS = 17,
  parameter int B_BITS = 14,
  parameter int ADDEND = 0,
  localparam int WIDTH = A_BITS + B_BITS
) (
  input  logic signed [A_BITS-1:0] a,
  input  logic signed [B_BITS-1:0] b,
  output logic        [WIDTH-1:0]  sum,
  output logic        [WIDTH-1:0]  carry
);

  // The product modulo 2^WIDTH is sum + carry. The final adder is left to the
  // next pipeline stage.

  function automatic int rows_after(int rows, int layers);
    int count;
    count = rows;
    for (int layer = 0; layer < layers; layer++) begin
      if (count > 2) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  function automatic int layers_needed(int rows);
    int count;
    int layers;
    count = rows;
    layers = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      layers++;
    end
    return layers;
  endfunction

  localparam int ROWS = B_BITS + 1;
  localparam int LAYERS = layers_needed(ROWS);
  localparam logic [WIDTH-1:0] CORRECTION =
      WIDTH'((64'd1 << (WIDTH - 1)) + (64'd1 << (A_BITS - 1)) + (64'd1 << (B_BITS - 1)) + 64'(ADDEND));

  // PARTIAL PRODUCTS
  // Baugh-Wooley form: the terms that carry one sign bit are complemented and
  // the constant row corrects for it, so no row needs sign extension.
  logic [WIDTH-1:0] products [ROWS];

  generate
    for (genvar j = 0; j < B_BITS; j++) begin : g_row
      logic [A_BITS-1:0] bits;

      for (genvar i = 0; i < A_BITS; i++) begin : g_bit
        if ((i == A_BITS - 1) != (j == B_BITS - 1)) begin : g_inverted
          assign bits[i] = ~(a[i] & b[j]);
        end else begin : g_plain
          assign bits[i] = a[i] & b[j];
        end
      end

      assign products[j] = WIDTH'(bits) << j;
    end
  endgenerate

  assign products[B_BITS] = CORRECTION;

  // CARRY-SAVE TREE
  generate
    for (genvar layer = 0; layer <= LAYERS; layer++) begin : g_layer
      localparam int COUNT = rows_after(ROWS, layer);
      logic [WIDTH-1:0] rows [COUNT];

      if (layer == 0) begin : g_first
        assign rows = products;
      end else begin : g_reduce
        localparam int PREVIOUS = rows_after(ROWS, layer - 1);
        localparam int GROUPS = PREVIOUS / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : g_adder
          logic [WIDTH-1:0] x;
          logic [WIDTH-1:0] y;
          logic [WIDTH-1:0] z;

          assign x = g_layer[layer-1].rows[3*group];
          assign y = g_layer[layer-1].rows[3*group+1];
          assign z = g_layer[layer-1].rows[3*group+2];
          assign rows[2*group] = x ^ y ^ z;
          assign rows[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
        end

        for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_pass
          assign rows[2*GROUPS+rest] = g_layer[layer-1].rows[3*GROUPS+rest];
        end
      end
    end
  endgenerate

  assign sum = g_layer[LAYERS].rows[0];
  assign carry = g_layer[LAYERS].rows[1];

endmodule
