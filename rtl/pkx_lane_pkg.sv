// Constants, sizes, tables and carry-save arithmetic of the lane.
package pkx_lane_pkg;

  import pkx_pkg::*;

  // CONSTANT FUNCTIONS
  function automatic longint offset_power_sum(int power);
    longint sum;
    longint term;
    sum = 0;
    for (int k = -HALF_ROWS; k <= HALF_ROWS; k++) begin
      term = 1;
      for (int i = 0; i < power; i++) begin
        term = term * k;
      end
      sum = sum + term;
    end
    return sum;
  endfunction

  // Half-up rounding of numerator / denominator, both positive
  function automatic longint round_divide(longint numerator, longint denominator);
    return (2 * numerator + denominator) / (2 * denominator);
  endfunction

  function automatic int unsigned_bits(longint high);
    int bits;
    bits = 1;
    while ((longint'(1) << bits) <= high) begin
      bits++;
    end
    return bits;
  endfunction

  function automatic int signed_bits(longint low, longint high);
    int bits;
    bits = 2;
    while ((longint'(1) << (bits - 1)) <= high || -(longint'(1) << (bits - 1)) > low) begin
      bits++;
    end
    return bits;
  endfunction

  function automatic longint isqrt(longint value);
    longint root;
    longint trial;
    root = 0;
    for (int position = 30; position >= 0; position--) begin
      trial = root + (longint'(1) << position);
      if (trial * trial <= value) begin
        root = trial;
      end
    end
    return root;
  endfunction

  // Sum of the negative or the positive window coefficients of the moment
  // combination a*S0 + b*S2
  function automatic longint coefficient_sum(longint a, longint b, bit negative);
    longint sum;
    longint coefficient;
    sum = 0;
    for (int k = -HALF_ROWS; k <= HALF_ROWS; k++) begin
      coefficient = a + b * longint'(k) * longint'(k);
      if (negative ? coefficient < 0 : coefficient > 0) begin
        sum = sum + coefficient;
      end
    end
    return sum;
  endfunction

  // WINDOW CONSTANTS
  localparam longint K2 = offset_power_sum(2);
  localparam longint K4 = offset_power_sum(4);
  localparam longint DET = WINDOW_ROWS * K4 - K2 * K2;
  localparam longint C1Q = round_divide(16 * DET, 2 * K2);
  localparam longint KU = round_divide(longint'(1) << 24, DET);
  localparam longint KV = round_divide(longint'(1) << 16, 2 * K2);

  // VALUE RANGES
  localparam longint CODE_MAX = (longint'(1) << CODE_BITS) - 1;
  localparam int SLOPE_WEIGHT = HALF_ROWS * (HALF_ROWS + 1) / 2;      // sum of k for k > 0
  localparam longint SLOPE_MAX = CODE_MAX * longint'(SLOPE_WEIGHT);
  localparam longint CURVATURE_LOW = CODE_MAX * coefficient_sum(K2, -longint'(WINDOW_ROWS), 1'b1);
  localparam longint CURVATURE_HIGH = CODE_MAX * coefficient_sum(K2, -longint'(WINDOW_ROWS), 1'b0);
  localparam longint LEVEL_LOW = CODE_MAX * coefficient_sum(K4, -K2, 1'b1);
  localparam longint LEVEL_HIGH = CODE_MAX * coefficient_sum(K4, -K2, 1'b0);
  localparam longint OFFSET_NUMERATOR_MAX = C1Q * SLOPE_MAX;
  localparam longint SLOPE_SCALED_MAX = KV * SLOPE_MAX;
  localparam longint DELTA_LIMIT = 256;
  localparam longint AMPLITUDE_ROUNDING = longint'(1) << 23;
  localparam longint AMPLITUDE_LOW = LEVEL_LOW * KU - SLOPE_SCALED_MAX * DELTA_LIMIT + AMPLITUDE_ROUNDING;
  localparam longint AMPLITUDE_HIGH = LEVEL_HIGH * KU + SLOPE_SCALED_MAX * DELTA_LIMIT + AMPLITUDE_ROUNDING;

  // WIDTHS
  localparam int LANE_CODE_BITS = WINDOW_ROWS * CODE_BITS;               // one lane's window
  localparam int SUM_BITS = unsigned_bits(CODE_MAX * WINDOW_ROWS);        // S0
  localparam int SLOPE_BITS = signed_bits(-SLOPE_MAX, SLOPE_MAX);         // S1
  localparam int SPREAD_BITS = unsigned_bits(CODE_MAX * K2);              // S2
  localparam int SIDE_BITS = unsigned_bits(CODE_MAX * HALF_ROWS);         // LEFT, RIGHT
  localparam int CURVATURE_BITS = signed_bits(CURVATURE_LOW, CURVATURE_HIGH);  // D
  localparam int LEVEL_BITS = signed_bits(LEVEL_LOW, LEVEL_HIGH);         // U
  localparam int DIVISOR_BITS = 16;
  localparam int EXPONENT_BITS = 4;
  localparam int SEED_BITS = 10;
  localparam int ERROR_BITS = 20;                     // ERR - 2^25, signed
  localparam int RECIPROCAL_BITS = 15;
  localparam int REFINE_BITS = RECIPROCAL_BITS + 20;
  localparam int OFFSET_NUMERATOR_BITS = signed_bits(-OFFSET_NUMERATOR_MAX, OFFSET_NUMERATOR_MAX);
  localparam int OFFSET_PRODUCT_BITS = OFFSET_NUMERATOR_BITS + RECIPROCAL_BITS;
  localparam int OFFSET_SHIFTED_BITS = OFFSET_PRODUCT_BITS - 11;
  localparam int DELTA_BITS = 10;
  localparam int SLOPE_SCALED_BITS = signed_bits(-SLOPE_SCALED_MAX, SLOPE_SCALED_MAX);
  localparam int AMPLITUDE_SUM_BITS = signed_bits(AMPLITUDE_LOW, AMPLITUDE_HIGH);
  localparam int AMPLITUDE_BITS = 8;
  localparam int WIDTH_BITS = 8;
  localparam int POSITION_BITS = 16;

  // PIPELINE
  localparam int MOMENT_STAGES = 3;
  localparam int RECIPROCAL_STAGES = 6;
  localparam int MULTIPLIER_STAGES = 5;
  localparam int LANE_STAGES = MOMENT_STAGES + RECIPROCAL_STAGES + MULTIPLIER_STAGES;
  localparam int POSITION_STAGE = LANE_STAGES - 2;   // tile stage whose row the position adds
  localparam int SURVIVOR_STAGE = LANE_STAGES;
  localparam int STATE_READ_LATENCY = 4;
  localparam int READ_STAGE = SURVIVOR_STAGE - STATE_READ_LATENCY - 1;
  localparam int TILE_LATENCY = LANE_STAGES + 2;      // window port to write request port

  // RESULT WORD
  typedef struct packed {
    logic [POSITION_BITS-1:0] position;
    logic [AMPLITUDE_BITS-1:0] amplitude;
    logic [WIDTH_BITS-1:0] width;
  } result_t;

  typedef struct packed {
    logic [7:0] asymmetry_max;
    logic [7:0] width_max;
    logic [7:0] width_min;
    logic [7:0] threshold;
  } limits_t;

  // SEED TABLE
  localparam int TABLE_ENTRIES = 64;

  typedef logic [TABLE_ENTRIES*SEED_BITS-1:0] seed_table_t;

  function automatic seed_table_t seed_table();
    seed_table_t table_value;
    longint divisor;
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      divisor = 129 + 2 * i;
      table_value[SEED_BITS*i +: SEED_BITS] = SEED_BITS'(((longint'(1) << 18) + divisor) / (2 * divisor));
    end
    return table_value;
  endfunction

  localparam seed_table_t SEED_TABLE = seed_table();

  // Table reads are written as a sum of selected entries, which synthesis
  // keeps as logic. An indexed read becomes a ROM whose register it may move
  // across the table into the neighbouring stage.
  function automatic logic [SEED_BITS-1:0] seed_entry(logic [5:0] index);
    logic [SEED_BITS-1:0] entry;
    entry = '0;
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      entry = entry | (index == 6'(i) ? SEED_TABLE[SEED_BITS*i +: SEED_BITS] : '0);
    end
    return entry;
  endfunction

  // WIDTH TABLE
  // Indexed by {E[0], RM[13:9]}. RM[14] is set for every divisor, so only
  // rows 32 to 63 of the specification's table are stored.
  localparam int WIDTH_ENTRY_BITS = unsigned_bits(isqrt(128 * DET * 127));

  typedef logic [TABLE_ENTRIES*WIDTH_ENTRY_BITS-1:0] width_table_t;

  function automatic width_table_t width_table();
    width_table_t table_value;
    longint row;
    for (int parity = 0; parity < 2; parity++) begin
      for (int i = 0; i < TABLE_ENTRIES / 2; i++) begin
        row = longint'(i) + 32;
        table_value[WIDTH_ENTRY_BITS*(32*parity+i) +: WIDTH_ENTRY_BITS] = WIDTH_ENTRY_BITS'(isqrt((128 * DET * (2 * row + 1)) >> parity));
      end
    end
    return table_value;
  endfunction

  localparam width_table_t WIDTH_TABLE = width_table();

  function automatic logic [WIDTH_ENTRY_BITS-1:0] width_entry(logic [5:0] index);
    logic [WIDTH_ENTRY_BITS-1:0] entry;
    entry = '0;
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      entry = entry | (index == 6'(i) ? WIDTH_TABLE[WIDTH_ENTRY_BITS*i +: WIDTH_ENTRY_BITS] : '0);
    end
    return entry;
  endfunction

  // CARRY-SAVE ARITHMETIC
  // Sums are built as rows of one wide word, the newest row at index 0.
  // Every signed or negated term becomes a non-negative row plus a
  // constant, and all constants of a sum meet in its last row. Bits above a
  // caller's result width only feed unused logic, since carries move upward.
  localparam int WORD_BITS = 48;
  localparam int TERM_ROWS = 16;

  typedef logic [WORD_BITS-1:0] word_t;
  typedef logic [1:0][WORD_BITS-1:0] pair_t;

  // The rows are one flat vector, row i in [WORD_BITS*i +: WORD_BITS].
  typedef struct packed {
    logic [TERM_ROWS*WORD_BITS-1:0] row;
    logic [WORD_BITS-1:0] constant;
    logic [WORD_BITS-1:0] bits;      // single variable bits, clear of the constant's
    logic with_bits;
    logic [7:0] count;
  } terms_t;

  function automatic word_t low_bits(word_t value, int bits);
    return value & ((word_t'(1) << bits) - word_t'(1));
  endfunction

  // Add value * (negative ? -1 : 1) * 2^shift, value of the given width
  function automatic terms_t add_term(terms_t terms, word_t value, int bits, bit value_signed, int shift, bit negative);
    terms_t result;
    word_t pattern;
    word_t constant;
    result = terms;
    pattern = negative ? ~value : value;
    pattern = low_bits(pattern, bits);
    constant = '0;
    if (negative) begin
      constant = word_t'(1);
    end
    if (value_signed) begin
      pattern[bits-1] = ~pattern[bits-1];
      constant = constant - (word_t'(1) << (bits - 1));
    end else if (negative) begin
      constant = constant - (word_t'(1) << bits);
    end
    result.row = {result.row[(TERM_ROWS-1)*WORD_BITS-1:0], pattern << shift};
    result.constant = result.constant + (constant << shift);
    result.count = result.count + 8'd1;
    return result;
  endfunction

  // Add value * coefficient as shifted rows of its canonical signed digits
  function automatic terms_t add_product(terms_t terms, word_t value, int bits, bit value_signed, longint coefficient);
    terms_t result;
    longint rest;
    longint digit;
    result = terms;
    rest = coefficient;
    for (int shift = 0; shift < WORD_BITS && rest != 0; shift++) begin
      if (rest % 2 != 0) begin
        digit = 2 - (((rest % 4) + 4) % 4);
        result = add_term(result, value, bits, value_signed, shift, digit < 0);
        rest = rest - digit;
      end
      rest = rest / 2;
    end
    return result;
  endfunction

  // Add (negate ? -1 : 1) * multiplicand * multiplier as radix-4 Booth rows.
  // The rows are one bit wider than the multiplicand, and their negation
  // bits go to the bits row, below the constant's lowest set bit.
  function automatic terms_t add_booth(terms_t terms, word_t multiplicand, int multiplicand_bits, word_t multiplier, int multiplier_bits, bit multiplier_signed, bit negate);
    terms_t result;
    int digits;
    int row_bits;
    logic previous;
    logic low;
    logic high;
    logic one;
    logic two;
    logic minus;
    word_t extended;
    word_t magnitude;
    word_t pattern;
    word_t negation;
    result = terms;
    negation = '0;
    digits = multiplier_signed ? (multiplier_bits + 1) / 2 : multiplier_bits / 2 + 1;
    row_bits = multiplicand_bits + 1;
    extended = low_bits(multiplicand, multiplicand_bits);
    if (multiplicand[multiplicand_bits-1]) begin
      extended = extended | ~low_bits(~word_t'(0), multiplicand_bits);
    end
    previous = 1'b0;
    for (int i = 0; i < digits; i++) begin
      low = (2 * i < multiplier_bits) ? multiplier[2*i] : (multiplier_signed & multiplier[multiplier_bits-1]);
      high = (2 * i + 1 < multiplier_bits) ? multiplier[2*i+1] : (multiplier_signed & multiplier[multiplier_bits-1]);
      one = low ^ previous;
      two = (high & ~low & ~previous) | (~high & low & previous);
      minus = high ^ negate;
      magnitude = one ? extended : (two ? (extended << 1) : '0);
      pattern = minus ? ~magnitude : magnitude;
      pattern = low_bits(pattern, row_bits);
      pattern[row_bits-1] = ~pattern[row_bits-1];
      result.row = {result.row[(TERM_ROWS-1)*WORD_BITS-1:0], word_t'(pattern << (2 * i))};
      result.count = result.count + 8'd1;
      result.constant = result.constant - (word_t'(1) << (row_bits - 1 + 2 * i));
      negation[2*i] = minus;
      previous = high;
    end
    result.bits = result.bits | negation;
    result.with_bits = 1'b1;
    return result;
  endfunction

  function automatic terms_t add_constant(terms_t terms, word_t value);
    terms_t result;
    result = terms;
    result.constant = result.constant + value;
    return result;
  endfunction

  // Reduce all rows and the constant row to two with 3:2 compressors
  function automatic pair_t compress(terms_t terms);
    logic [(TERM_ROWS+1)*WORD_BITS-1:0] level;
    logic [(TERM_ROWS+1)*WORD_BITS-1:0] next;
    word_t a;
    word_t b;
    word_t c;
    int size;
    int used;
    level = '0;
    level[TERM_ROWS*WORD_BITS-1:0] = terms.row;
    size = int'(terms.count);
    if (terms.constant != '0 || terms.with_bits) begin
      level[WORD_BITS*size +: WORD_BITS] = terms.constant | terms.bits;
      size++;
    end
    while (size > 2) begin
      next = '0;
      used = 0;
      for (int i = 0; i < size; i += 3) begin
        a = level[WORD_BITS*i +: WORD_BITS];
        if (i + 2 < size) begin
          b = level[WORD_BITS*(i+1) +: WORD_BITS];
          c = level[WORD_BITS*(i+2) +: WORD_BITS];
          next[WORD_BITS*used +: WORD_BITS] = a ^ b ^ c;
          next[WORD_BITS*(used+1) +: WORD_BITS] = ((a & b) | (a & c) | (b & c)) << 1;
          used += 2;
        end else begin
          next[WORD_BITS*used +: WORD_BITS] = a;
          used += 1;
          if (i + 1 < size) begin
            next[WORD_BITS*used +: WORD_BITS] = level[WORD_BITS*(i+1) +: WORD_BITS];
            used += 1;
          end
        end
      end
      level = next;
      size = used;
    end
    return level[2*WORD_BITS-1:0];
  endfunction

  function automatic word_t total(terms_t terms);
    pair_t pair;
    pair = compress(terms);
    return pair[1] + pair[0];
  endfunction

endpackage
