// Offset and amplitude multipliers, width, limits and position of one lane.
module pkx_lane_multiplier
  import pkx_pkg::*;
  import pkx_lane_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic valid,
  input  logic [RECIPROCAL_BITS-1:0] reciprocal,           // RM
  input  logic [EXPONENT_BITS-1:0] exponent,               // E
  input  logic [OFFSET_NUMERATOR_BITS-1:0] c1s1,           // C1Q*S1
  input  logic [SLOPE_BITS-1:0] s1,
  input  logic [LEVEL_BITS-1:0] u,
  input  logic [ROW_BITS-1:0] row,                         // center row, one stage ahead
  input  logic [7:0] width_min,
  input  logic [7:0] width_max,
  output logic busy,
  output logic live,
  output result_t result
);

  typedef struct packed {
    logic live;
    logic [EXPONENT_BITS-1:0] exponent;
    logic [OFFSET_PRODUCT_BITS-1:0] offset_sum;
    logic [OFFSET_PRODUCT_BITS-1:0] offset_carry;
    logic [WIDTH_ENTRY_BITS-1:0] width16;
    logic [SLOPE_BITS-1:0] s1;
    logic [LEVEL_BITS-1:0] u;
  } offset_product_t;

  typedef struct packed {
    logic live;
    logic [EXPONENT_BITS-1:0] exponent;
    logic [OFFSET_PRODUCT_BITS-1:0] offset;
    logic [WIDTH_BITS-1:0] width;
    logic [SLOPE_SCALED_BITS-1:0] s1kv_sum;
    logic [SLOPE_SCALED_BITS-1:0] s1kv_carry;
    logic [LEVEL_BITS-1:0] u;
  } offset_sum_t;

  typedef struct packed {
    logic live;
    logic [DELTA_BITS-1:0] delta8;
    logic [WIDTH_BITS-1:0] width;
    logic [SLOPE_SCALED_BITS-1:0] s1kv;
    logic [AMPLITUDE_SUM_BITS-1:0] level_sum;
    logic [AMPLITUDE_SUM_BITS-1:0] level_carry;
  } delta_t;

  typedef struct packed {
    logic live;
    logic [AMPLITUDE_SUM_BITS-1:0] amplitude_sum;
    logic [AMPLITUDE_SUM_BITS-1:0] amplitude_carry;
    logic [WIDTH_BITS-1:0] width;
    logic [POSITION_BITS-1:0] position;
  } amplitude_product_t;

  typedef struct packed {
    logic live;
    result_t word;
  } word_stage_t;

  typedef struct packed {
    offset_product_t mult_offset_product;
    offset_sum_t mult_offset_sum;
    delta_t mult_delta;
    amplitude_product_t mult_amplitude_product;
    word_stage_t mult_word;
  } registers_t;

  localparam int AFX_BITS = AMPLITUDE_SUM_BITS - 24;

  registers_t r;
  registers_t rin;

  always_comb begin
    registers_t v;
    terms_t terms;
    pair_t pair;
    logic [WIDTH_ENTRY_BITS-1:0] table_value;
    logic [WIDTH_ENTRY_BITS-1:0] width16;
    logic [OFFSET_SHIFTED_BITS-1:0] shifted;
    logic [OFFSET_SHIFTED_BITS-9:0] shifted_high;
    logic in_range;
    logic width_in_limits;
    logic [DELTA_BITS-1:0] rounded;
    logic [AFX_BITS-1:0] amplitude_code;
    logic below_one;
    logic above_limit;

    v = r;

    // OFFSET PRODUCT AND WIDTH TABLE
    terms = '0;
    terms = add_booth(terms, word_t'(c1s1), OFFSET_NUMERATOR_BITS, word_t'(reciprocal), RECIPROCAL_BITS, 1'b0, 1'b0);
    pair = compress(terms);
    table_value = width_entry({exponent[0], reciprocal[RECIPROCAL_BITS-2:RECIPROCAL_BITS-6]});
    v.mult_offset_product.live = valid;
    v.mult_offset_product.exponent = exponent;
    v.mult_offset_product.offset_sum = pair[0][OFFSET_PRODUCT_BITS-1:0];
    v.mult_offset_product.offset_carry = pair[1][OFFSET_PRODUCT_BITS-1:0];
    v.mult_offset_product.width16 = table_value >> exponent[EXPONENT_BITS-1:1];
    v.mult_offset_product.s1 = s1;
    v.mult_offset_product.u = u;

    // OFFSET SUM AND WIDTH LIMITS
    width16 = r.mult_offset_product.width16;
    if (width16[WIDTH_ENTRY_BITS-1:WIDTH_BITS] != '0) begin
      v.mult_offset_sum.width = '1;
    end else begin
      v.mult_offset_sum.width = width16[WIDTH_BITS-1:0];
    end
    width_in_limits = v.mult_offset_sum.width >= width_min && v.mult_offset_sum.width <= width_max;
    v.mult_offset_sum.live = r.mult_offset_product.live && width_in_limits;
    v.mult_offset_sum.exponent = r.mult_offset_product.exponent;
    v.mult_offset_sum.offset = r.mult_offset_product.offset_sum + r.mult_offset_product.offset_carry;
    v.mult_offset_sum.u = r.mult_offset_product.u;

    terms = '0;
    terms = add_product(terms, word_t'(r.mult_offset_product.s1), SLOPE_BITS, 1'b1, KV);
    pair = compress(terms);
    v.mult_offset_sum.s1kv_sum = pair[0][SLOPE_SCALED_BITS-1:0];
    v.mult_offset_sum.s1kv_carry = pair[1][SLOPE_SCALED_BITS-1:0];

    // DELTA, SHIFTED BY 11 + E
    shifted = OFFSET_SHIFTED_BITS'($signed(r.mult_offset_sum.offset) >>> 11);
    shifted = $signed(shifted) >>> r.mult_offset_sum.exponent;
    shifted_high = shifted[OFFSET_SHIFTED_BITS-1:8];
    // -256 <= DELTA8 <= 256
    in_range = shifted_high == '1 || shifted_high == '0 || (shifted_high == (OFFSET_SHIFTED_BITS-8)'(1) && shifted[7:0] == '0);
    v.mult_delta.live = r.mult_offset_sum.live && in_range;
    v.mult_delta.delta8 = shifted[DELTA_BITS-1:0];
    v.mult_delta.width = r.mult_offset_sum.width;

    v.mult_delta.s1kv = r.mult_offset_sum.s1kv_sum + r.mult_offset_sum.s1kv_carry;

    // The amplitude's (AFX + 128) >> 8 equals (U*KU + S1*DELTA8*KV + 2^23) >> 24,
    // so the rounding constant joins this sum and one shift remains.
    terms = '0;
    terms = add_product(terms, word_t'(r.mult_offset_sum.u), LEVEL_BITS, 1'b1, KU);
    terms = add_constant(terms, word_t'(AMPLITUDE_ROUNDING));
    pair = compress(terms);
    v.mult_delta.level_sum = pair[0][AMPLITUDE_SUM_BITS-1:0];
    v.mult_delta.level_carry = pair[1][AMPLITUDE_SUM_BITS-1:0];

    // AMPLITUDE PRODUCT AND POSITION
    terms = '0;
    terms = add_booth(terms, word_t'(r.mult_delta.s1kv), SLOPE_SCALED_BITS, word_t'(r.mult_delta.delta8), DELTA_BITS, 1'b1, 1'b0);
    terms = add_term(terms, word_t'(r.mult_delta.level_sum), AMPLITUDE_SUM_BITS, 1'b0, 0, 1'b0);
    terms = add_term(terms, word_t'(r.mult_delta.level_carry), AMPLITUDE_SUM_BITS, 1'b0, 0, 1'b0);
    pair = compress(terms);
    v.mult_amplitude_product.live = r.mult_delta.live;
    v.mult_amplitude_product.amplitude_sum = pair[0][AMPLITUDE_SUM_BITS-1:0];
    v.mult_amplitude_product.amplitude_carry = pair[1][AMPLITUDE_SUM_BITS-1:0];
    v.mult_amplitude_product.width = r.mult_delta.width;

    // Position rounded half up
    rounded = DELTA_BITS'($signed(r.mult_delta.delta8 + DELTA_BITS'(2)) >>> 2);
    v.mult_amplitude_product.position = {row, 6'b0} + POSITION_BITS'($signed(rounded));

    // AMPLITUDE
    amplitude_code = AFX_BITS'((r.mult_amplitude_product.amplitude_sum + r.mult_amplitude_product.amplitude_carry) >> 24);
    below_one = amplitude_code[AFX_BITS-1] || amplitude_code == '0;
    above_limit = !amplitude_code[AFX_BITS-1] && amplitude_code[AFX_BITS-2:AMPLITUDE_BITS] != '0;
    v.mult_word.live = r.mult_amplitude_product.live;
    if (below_one) begin
      v.mult_word.word.amplitude = AMPLITUDE_BITS'(1);
    end else if (above_limit) begin
      v.mult_word.word.amplitude = '1;
    end else begin
      v.mult_word.word.amplitude = amplitude_code[AMPLITUDE_BITS-1:0];
    end
    v.mult_word.word.width = r.mult_amplitude_product.width;
    v.mult_word.word.position = r.mult_amplitude_product.position;

    // RESET
    if (!reset_n) begin
      v.mult_offset_product.live = 1'b0;
      v.mult_offset_sum.live = 1'b0;
      v.mult_delta.live = 1'b0;
      v.mult_amplitude_product.live = 1'b0;
      v.mult_word.live = 1'b0;
    end

    rin = v;
  end

  always_ff @(posedge clk) begin
    r <= rin;
  end

  assign busy = r.mult_offset_product.live | r.mult_offset_sum.live | r.mult_delta.live | r.mult_amplitude_product.live | r.mult_word.live;
  assign live = r.mult_word.live;
  assign result = r.mult_word.word;

endmodule
