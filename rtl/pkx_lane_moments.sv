// Local-maximum test, moments and parabola terms of one lane's window.
module pkx_lane_moments
  import pkx_pkg::*;
  import pkx_lane_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic window_valid,
  input  logic [WINDOW_ROWS-1:0][CODE_BITS-1:0] codes,   // oldest row first
  input  logic [7:0] threshold,
  input  logic [7:0] asymmetry_max,
  output logic busy,
  output logic live,
  output logic [CURVATURE_BITS-1:0] d,
  output logic [LEVEL_BITS-1:0] u,
  output logic [SLOPE_BITS-1:0] s1
);

  typedef struct packed {
    logic peak;
    logic [SUM_BITS-1:0] s0_sum;
    logic [SUM_BITS-1:0] s0_carry;
    logic [SLOPE_BITS-1:0] s1_sum;
    logic [SLOPE_BITS-1:0] s1_carry;
    logic [SPREAD_BITS-1:0] s2_sum;
    logic [SPREAD_BITS-1:0] s2_carry;
    logic [SIDE_BITS-1:0] left;
    logic [SIDE_BITS-1:0] right;
  } partial_t;

  typedef struct packed {
    logic live;
    logic [SUM_BITS-1:0] s0;
    logic [SLOPE_BITS-1:0] s1;
    logic [SPREAD_BITS-1:0] s2;
  } sums_t;

  typedef struct packed {
    logic live;
    logic [CURVATURE_BITS-1:0] d;
    logic [LEVEL_BITS-1:0] u;
    logic [SLOPE_BITS-1:0] s1;
  } parabola_t;

  typedef struct packed {
    partial_t moment_partial;
    sums_t moment_sums;
    parabola_t moment_parabola;
  } registers_t;

  registers_t r;
  registers_t rin;

  always_comb begin
    registers_t v;
    terms_t terms;
    pair_t pair;
    logic [CODE_BITS-1:0] center;
    logic [SIDE_BITS+1:0] left_margin;
    logic [SIDE_BITS+1:0] right_margin;
    logic balanced;
    int offset;

    v = r;

    // LOCAL MAXIMUM
    center = codes[HALF_ROWS];
    v.moment_partial.peak = window_valid && center > threshold && center >= codes[HALF_ROWS-1] && center >= codes[HALF_ROWS+1];

    // MOMENTS IN CARRY-SAVE FORM
    terms = '0;
    for (int i = 0; i < WINDOW_ROWS; i++) begin
      terms = add_term(terms, word_t'(codes[i]), CODE_BITS, 1'b0, 0, 1'b0);
    end
    pair = compress(terms);
    v.moment_partial.s0_sum = pair[0][SUM_BITS-1:0];
    v.moment_partial.s0_carry = pair[1][SUM_BITS-1:0];

    terms = '0;
    for (int i = 0; i < WINDOW_ROWS; i++) begin
      offset = i - HALF_ROWS;
      if (offset != 0) begin
        terms = add_product(terms, word_t'(codes[i]), CODE_BITS, 1'b0, longint'(offset));
      end
    end
    pair = compress(terms);
    v.moment_partial.s1_sum = pair[0][SLOPE_BITS-1:0];
    v.moment_partial.s1_carry = pair[1][SLOPE_BITS-1:0];

    terms = '0;
    for (int i = 0; i < WINDOW_ROWS; i++) begin
      offset = i - HALF_ROWS;
      if (offset != 0) begin
        terms = add_product(terms, word_t'(codes[i]), CODE_BITS, 1'b0, longint'(offset) * longint'(offset));
      end
    end
    pair = compress(terms);
    v.moment_partial.s2_sum = pair[0][SPREAD_BITS-1:0];
    v.moment_partial.s2_carry = pair[1][SPREAD_BITS-1:0];

    terms = '0;
    for (int i = 0; i < HALF_ROWS; i++) begin
      terms = add_term(terms, word_t'(codes[i]), CODE_BITS, 1'b0, 0, 1'b0);
    end
    v.moment_partial.left = SIDE_BITS'(total(terms));

    terms = '0;
    for (int i = HALF_ROWS + 1; i < WINDOW_ROWS; i++) begin
      terms = add_term(terms, word_t'(codes[i]), CODE_BITS, 1'b0, 0, 1'b0);
    end
    v.moment_partial.right = SIDE_BITS'(total(terms));

    // ASYMMETRY
    // The signs of ASYM_MAX + RIGHT - LEFT and ASYM_MAX + LEFT - RIGHT come
    // from carry-save sums, to keep a subtractor and a comparator out of
    // series.
    terms = '0;
    terms = add_term(terms, word_t'(asymmetry_max), 8, 1'b0, 0, 1'b0);
    terms = add_term(terms, word_t'(r.moment_partial.right), SIDE_BITS, 1'b0, 0, 1'b0);
    terms = add_term(terms, word_t'(r.moment_partial.left), SIDE_BITS, 1'b0, 0, 1'b1);
    left_margin = (SIDE_BITS+2)'(total(terms));
    terms = '0;
    terms = add_term(terms, word_t'(asymmetry_max), 8, 1'b0, 0, 1'b0);
    terms = add_term(terms, word_t'(r.moment_partial.left), SIDE_BITS, 1'b0, 0, 1'b0);
    terms = add_term(terms, word_t'(r.moment_partial.right), SIDE_BITS, 1'b0, 0, 1'b1);
    right_margin = (SIDE_BITS+2)'(total(terms));
    balanced = !left_margin[SIDE_BITS+1] && !right_margin[SIDE_BITS+1];

    // MOMENTS
    v.moment_sums.live = r.moment_partial.peak && balanced;
    v.moment_sums.s0 = r.moment_partial.s0_sum + r.moment_partial.s0_carry;
    v.moment_sums.s1 = r.moment_partial.s1_sum + r.moment_partial.s1_carry;
    v.moment_sums.s2 = r.moment_partial.s2_sum + r.moment_partial.s2_carry;

    // PARABOLA
    v.moment_parabola.live = r.moment_sums.live;

    terms = '0;
    terms = add_product(terms, word_t'(r.moment_sums.s0), SUM_BITS, 1'b0, K2);
    terms = add_product(terms, word_t'(r.moment_sums.s2), SPREAD_BITS, 1'b0, -longint'(WINDOW_ROWS));
    v.moment_parabola.d = CURVATURE_BITS'(total(terms));

    terms = '0;
    terms = add_product(terms, word_t'(r.moment_sums.s0), SUM_BITS, 1'b0, K4);
    terms = add_product(terms, word_t'(r.moment_sums.s2), SPREAD_BITS, 1'b0, -K2);
    v.moment_parabola.u = LEVEL_BITS'(total(terms));

    v.moment_parabola.s1 = r.moment_sums.s1;

    // RESET
    if (!reset_n) begin
      v.moment_partial.peak = 1'b0;
      v.moment_sums.live = 1'b0;
      v.moment_parabola.live = 1'b0;
    end

    rin = v;
  end

  always_ff @(posedge clk) begin
    r <= rin;
  end

  assign busy = r.moment_partial.peak | r.moment_sums.live | r.moment_parabola.live;
  assign live = r.moment_parabola.live;
  assign d = r.moment_parabola.d;
  assign u = r.moment_parabola.u;
  assign s1 = r.moment_parabola.s1;

endmodule
