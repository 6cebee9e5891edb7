// Signed array multiplier reduced to a sum row and a carry row.
module umbriel_fft_multiplier #(
  parameter int A_BITS = 17,
  parameter int B_BITS = 14,
  parameter int ADDEND = 0,
  parameter bit BOOTH  = 1'b0,  // radix-4 recoding of b, half the rows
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

  localparam int DIGITS = (B_BITS + 1) / 2;

  function automatic logic [WIDTH-1:0] booth_correction();
    logic [WIDTH-1:0] total;
    total = WIDTH'(64'(ADDEND));
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(1) << (A_BITS + 2 * digit));
    end
    return total;
  endfunction

  localparam int ROWS = BOOTH ? DIGITS + 2 : B_BITS + 1;
  localparam int LAYERS = layers_needed(ROWS);

  logic [WIDTH-1:0] products [ROWS];

  generate
    if (BOOTH) begin : g_booth

      // RECODED PARTIAL PRODUCTS
      // Each row is digit x a with the digit in -2..2. A negative row is the
      // complement plus a one in the row of negate bits, and the row's sign
      // bit is complemented with a constant making up for it.
      logic [2*DIGITS:0]  window;
      logic [WIDTH-1:0]   negate_bits;
      logic [A_BITS:0]    wide_a;

      assign window = (2 * DIGITS + 1)'($signed({b, 1'b0}));
      assign wide_a = {a[A_BITS-1], a};

      for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        logic          negative;
        logic          single;
        logic          double;
        logic [A_BITS:0] row;

        assign negative = window[2*digit+2];
        assign single   = window[2*digit+1] ^ window[2*digit];
        assign double   = (window[2*digit+2] & ~window[2*digit+1] & ~window[2*digit])
                        | (~window[2*digit+2] & window[2*digit+1] & window[2*digit]);
        assign row      = ((single ? wide_a : '0) | (double ? {a, 1'b0} : '0)) ^ {(A_BITS + 1){negative}};

        assign products[digit] = WIDTH'({~row[A_BITS], row[A_BITS-1:0]}) << (2 * digit);
        assign negate_bits[2*digit] = negative;
        if (2 * digit + 1 < WIDTH) begin : g_gap
          assign negate_bits[2*digit+1] = 1'b0;
        end
      end

      if (2 * DIGITS < WIDTH) begin : g_top
        assign negate_bits[WIDTH-1:2*DIGITS] = '0;
      end

      assign products[DIGITS]   = negate_bits;
      assign products[DIGITS+1] = booth_correction();

    end else begin : g_array

      // PARTIAL PRODUCTS
      // Baugh-Wooley form: the terms that carry one sign bit are complemented and
      // the constant row corrects for it, so no row needs sign extension.
      localparam logic [WIDTH-1:0] CORRECTION =
          WIDTH'((64'd1 << (WIDTH - 1)) + (64'd1 << (A_BITS - 1)) + (64'd1 << (B_BITS - 1)) + 64'(ADDEND));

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

      assign products[B_BITS] = CORRECTION;

    end
  endgenerate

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
