// Sizes and matched-filter scale factors of the detector lane.
package umbriel_lane_pkg;

  import umbriel_tones_pkg::STF_COEF_RE;
  import umbriel_tones_pkg::STF_COEF_IM;

  // SIZES
  localparam int TAPS          = 32;
  localparam int SEGMENT_TAPS  = 8;
  localparam int SEGMENTS      = TAPS / SEGMENT_TAPS;
  localparam int LAG           = 16;
  localparam int SLOTS         = 35;             // 33 reads and 2 reused words per channel
  localparam int LAST_SLOT     = SLOTS - 1;
  localparam int FIRST_TAP_SLOT = 3;
  localparam int MID_SLOT      = 18;             // tap 15 reuses the word of instant n-16
  localparam int WINDOW_COUNT  = 32;             // products in R once the window is full
  localparam int FILL_JUDGE    = umbriel_pkg::RING_FILL_MIN;
  localparam int FREEZE_AGE    = umbriel_pkg::STF_INSTANTS;
  localparam int FLAG_AGE      = TAPS - 1;
  localparam int HOLD_STRONG   = 228;            // lag-16 threshold inside an STF
  localparam int HOLD_RUN      = 8;              // periodic instants before a new preamble matches
  localparam int HOLD_WATCH    = 48;             // judged instants that a refill is watched
  localparam int HOLD_QUIET    = 80;             // non-periodic instants that end a hold
  localparam int HOLD_LIMIT    = 720;            // judged instants of a hold before it is watched again
  localparam int HOLD_RISE     = 12;             // window energy rise of a new preamble's ramp at its first match, Q8.8 octaves
  localparam int HOLD_RISE_HIGH = 128;           // window energy rise that makes any match new
  localparam int HOLD_RISE_FIRST = 44;           // the same with no filter pass 16 instants before the match
  localparam int HOLD_STEADY   = 11;             // strong instants in a row that mark a steady STF
  localparam int HOLD_RAMP     = 4;              // lag-16 run of a new preamble's ramp at its first match, fewest
  localparam int HOLD_DIP      = 32;             // fall and rise of the lowest window between a quiet first window and a match
  localparam int HOLD_FALL     = 80;             // fall from a quiet first window that ends what was on air
  localparam int FLOOR_SHIFT   = 7;              // lag-16 floor of the filter path, 64/256
  localparam int QUIET_SHIFT   = 6;              // lag-16 level of a quiet window, 32/256
  localparam int PAIR_FIRST    = 15;             // judged instants back to the filter's earlier pass, fewest
  localparam int PAIR_LAST     = 17;             // and most

  localparam int SAMPLE_BITS   = 12;
  localparam int COEF_BITS     = 8;
  localparam int SUM_BITS      = 30;
  localparam int OPERAND_BITS  = 12;
  localparam int PRODUCT_BITS  = 26;
  localparam int NORM_BITS     = 11;             // R is normalized below 2^11
  localparam int ENERGY_BITS   = 27;
  localparam int LOG_IN_BITS   = 27;             // one antenna's filter power
  localparam int LOG_BITS      = 13;
  localparam int SCALE_SHIFT   = 16;

  // TAP DIGITS
  // Each tap is written in non-adjacent form, so that its product is the sum
  // of a few shifted and possibly negated copies of the sample.
  function automatic int naf_digit(int value, int position);
    int rest;
    int digit;
    rest = value;
    for (int index = 0; index <= position; index++) begin
      digit = 0;
      if (rest[0]) begin
        digit = rest[1] ? -1 : 1;
      end
      rest = (rest - digit) >>> 1;
      if (index == position) begin
        return digit;
      end
    end
    return 0;
  endfunction

  // Position of the row-th nonzero digit counted from the least significant
  // end, or -1 where the tap has fewer digits.
  function automatic int naf_position(int value, int row);
    int found;
    found = 0;
    for (int position = 0; position <= COEF_BITS; position++) begin
      if (naf_digit(value, position) != 0) begin
        if (found == row) begin
          return position;
        end
        found++;
      end
    end
    return -1;
  endfunction

  function automatic int naf_weight(int value);
    int count;
    count = 0;
    for (int position = 0; position <= COEF_BITS; position++) begin
      if (naf_digit(value, position) != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int naf_weight_positive(int value);
    int count;
    count = 0;
    for (int position = 0; position <= COEF_BITS; position++) begin
      if (naf_digit(value, position) > 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int digit_rows();
    int rows;
    rows = 1;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (naf_weight(int'($signed(STF_COEF_RE[tap]))) > rows) begin
        rows = naf_weight(int'($signed(STF_COEF_RE[tap])));
      end
      if (naf_weight(int'($signed(STF_COEF_IM[tap]))) > rows) begin
        rows = naf_weight(int'($signed(STF_COEF_IM[tap])));
      end
    end
    return rows;
  endfunction

  function automatic bit imaginary_taps();
    for (int tap = 0; tap < TAPS; tap++) begin
      if (STF_COEF_IM[tap] != '0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A segment sum is held in the fewest bits that its taps can reach with
  // full-scale samples, so that it never wraps.
  function automatic longint magnitude(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int segment_bits();
    longint reach;
    longint best;
    int     bits;
    best = 0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      reach = 0;
      for (int tap = segment * SEGMENT_TAPS; tap < (segment + 1) * SEGMENT_TAPS; tap++) begin
        reach += magnitude(longint'($signed(STF_COEF_RE[tap])));
        reach += magnitude(longint'($signed(STF_COEF_IM[tap])));
      end
      if (reach > best) begin
        best = reach;
      end
    end
    best = best << (SAMPLE_BITS - 1);
    bits = 1;
    while ((longint'(1) << (bits - 1)) <= best) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int SEGMENT_BITS   = segment_bits();
  localparam int DIGIT_ROWS     = digit_rows();
  localparam bit IMAGINARY_TAPS = imaginary_taps();

  // COEFFICIENT ENERGIES
  function automatic longint segment_energy(int segment);
    longint total;
    total = 0;
    for (int tap = segment * SEGMENT_TAPS; tap < (segment + 1) * SEGMENT_TAPS; tap++) begin
      total += longint'($signed(STF_COEF_RE[tap])) * longint'($signed(STF_COEF_RE[tap]));
      total += longint'($signed(STF_COEF_IM[tap])) * longint'($signed(STF_COEF_IM[tap]));
    end
    return total;
  endfunction

  function automatic longint energy_max();
    longint best;
    best = 0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      if (segment_energy(segment) > best) begin
        best = segment_energy(segment);
      end
    end
    return best;
  endfunction

  function automatic longint energy_total();
    longint total;
    total = 0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      total += segment_energy(segment);
    end
    return total;
  endfunction

  function automatic longint energy_squares();
    longint total;
    total = 0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      total += segment_energy(segment) * segment_energy(segment);
    end
    return total;
  endfunction

  // Smallest extra shift that keeps a normalized segment sum within 12 bits,
  // from |y|^2 <= Ec_j * R and R < 2^(11 + sR).
  function automatic int segment_shift_needed();
    int shift;
    shift = 0;
    while (energy_max() * 2048 > longint'(2046 * 2046) << (2 * shift)) begin
      shift++;
    end
    return shift;
  endfunction

  localparam longint ENERGY       = energy_total();
  localparam longint ENERGY_SQ    = energy_squares();
  localparam int     SEGMENT_SHIFT = segment_shift_needed();

  // The filter threshold is scaled by K = S2 / (Ec * 256 * 4^SEGMENT_SHIFT),
  // so that a noiseless STF reads exactly 1. FILTER_EXPONENT keeps 255 * K *
  // 2^E below 2047, and FILTER_SCALE is K * 2^(E + 16) rounded.
  function automatic longint filter_divisor();
    return ENERGY << (8 + 2 * SEGMENT_SHIFT);
  endfunction

  function automatic bit scaled_fits(int exponent);
    if (exponent >= 0) begin
      return 255 * (ENERGY_SQ << exponent) <= 2046 * filter_divisor();
    end
    return 255 * ENERGY_SQ <= (2046 * filter_divisor()) << (-exponent);
  endfunction

  function automatic int filter_exponent();
    int exponent;
    exponent = 12;
    while (exponent > -16 && !scaled_fits(exponent)) begin
      exponent--;
    end
    return exponent;
  endfunction

  localparam int FILTER_EXPONENT = filter_exponent();

  function automatic longint filter_scale();
    longint divisor;
    divisor = filter_divisor();
    return ((ENERGY_SQ << (FILTER_EXPONENT + SCALE_SHIFT)) + divisor / 2) / divisor;
  endfunction

  localparam longint FILTER_SCALE = filter_scale();

  // HOLD REFERENCE OFFSET
  // log2 of S2 / (Ec 4^SEGMENT_SHIFT) less one octave, in Q8.8 with the
  // lane's piecewise-linear log2. It puts log2 R' on the scale of one
  // antenna's filter power for a clean STF on two equal antennas.
  function automatic int log2_q8(longint value);
    int exponent;
    longint fraction;
    exponent = 0;
    for (int position = 0; position < 62; position++) begin
      if (value >= (longint'(1) << position)) begin
        exponent = position;
      end
    end
    fraction = exponent >= 8 ? (value >> (exponent - 8)) & 255 : (value << (8 - exponent)) & 255;
    return exponent * 256 + int'(fraction);
  endfunction

  localparam int WINDOW_OFFSET = log2_q8((ENERGY_SQ << SCALE_SHIFT) / (ENERGY << (2 * SEGMENT_SHIFT)))
                               - (SCALE_SHIFT + 1) * 256;

endpackage
