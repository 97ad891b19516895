// Reciprocal of the parabola's curvature term D with one Newton-Raphson step.
module pkx_reciprocal
  import pkx_pkg::*;
  import pkx_lane_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic valid,
  input  logic [CURVATURE_BITS-1:0] d,
  output logic busy,
  output logic live,
  output logic [RECIPROCAL_BITS-1:0] value,        // RM
  output logic [EXPONENT_BITS-1:0] exponent        // E
);

  typedef struct packed {
    logic live;
    logic [EXPONENT_BITS-1:0] exponent;
    logic [DIVISOR_BITS-1:0] divisor;
  } leading_one_t;

  typedef struct packed {
    logic live;
    logic [EXPONENT_BITS-1:0] exponent;
    logic [DIVISOR_BITS-2:0] normal;               // M below its leading one
    logic [SEED_BITS-1:0] seed;                    // T
  } seed_t;

  typedef struct packed {
    logic live;
    logic [EXPONENT_BITS-1:0] exponent;
    logic [SEED_BITS-1:0] seed;
    logic [ERROR_BITS-1:0] error_sum;
    logic [ERROR_BITS-1:0] error_carry;
  } product_t;

  typedef struct packed {
    logic live;
    logic [EXPONENT_BITS-1:0] exponent;
    logic [SEED_BITS-1:0] seed;
    logic [ERROR_BITS-1:0] error;                  // ERR - 2^25
  } error_t;

  typedef struct packed {
    logic live;
    logic [EXPONENT_BITS-1:0] exponent;
    logic [REFINE_BITS-1:0] refine_sum;
    logic [REFINE_BITS-1:0] refine_carry;
  } refine_t;

  typedef struct packed {
    logic live;
    logic [EXPONENT_BITS-1:0] exponent;
    logic [RECIPROCAL_BITS-1:0] value;
  } value_t;

  typedef struct packed {
    leading_one_t recip_leading_one;
    seed_t recip_seed;
    product_t recip_product;
    error_t recip_error;
    refine_t recip_refine;
    value_t recip_value;
  } registers_t;

  registers_t r;
  registers_t rin;

  always_comb begin
    registers_t v;
    terms_t terms;
    pair_t pair;
    logic [DIVISOR_BITS-1:0] divisor;
    logic [DIVISOR_BITS-2:0] normal;
    logic [EXPONENT_BITS-1:0] leading_one;
    logic positive;

    v = r;

    // LEADING ONE
    divisor = DIVISOR_BITS'(d);
    positive = !d[CURVATURE_BITS-1] && d != '0;
    leading_one = '0;
    for (int i = 0; i < DIVISOR_BITS; i++) begin
      if (divisor[i]) begin
        leading_one = EXPONENT_BITS'(i);
      end
    end
    v.recip_leading_one.live = valid && positive;
    v.recip_leading_one.exponent = leading_one;
    v.recip_leading_one.divisor = divisor;

    // NORMALISE AND SEED
    normal = (DIVISOR_BITS-1)'(r.recip_leading_one.divisor << (EXPONENT_BITS'(DIVISOR_BITS - 1) - r.recip_leading_one.exponent));
    v.recip_seed.live = r.recip_leading_one.live;
    v.recip_seed.exponent = r.recip_leading_one.exponent;
    v.recip_seed.normal = normal;
    v.recip_seed.seed = seed_entry(normal[DIVISOR_BITS-2:DIVISOR_BITS-7]);

    // PRODUCT
    // ERR = 2^26 - M*T lies within 2^19 of 2^25, so only ERR - 2^25 is
    // formed, as -M*T modulo 2^20.
    terms = '0;
    terms = add_booth(terms, word_t'({1'b1, r.recip_seed.normal}), DIVISOR_BITS + 1, word_t'(r.recip_seed.seed), SEED_BITS, 1'b0, 1'b1);
    pair = compress(terms);
    v.recip_product.live = r.recip_seed.live;
    v.recip_product.exponent = r.recip_seed.exponent;
    v.recip_product.seed = r.recip_seed.seed;
    v.recip_product.error_sum = pair[0][ERROR_BITS-1:0];
    v.recip_product.error_carry = pair[1][ERROR_BITS-1:0];

    // ERROR
    v.recip_error.live = r.recip_product.live;
    v.recip_error.exponent = r.recip_product.exponent;
    v.recip_error.seed = r.recip_product.seed;
    v.recip_error.error = r.recip_product.error_sum + r.recip_product.error_carry;

    // REFINE
    // T*ERR = T*(ERR - 2^25) + T*2^25
    terms = '0;
    terms = add_booth(terms, word_t'(r.recip_error.error), ERROR_BITS, word_t'(r.recip_error.seed), SEED_BITS, 1'b0, 1'b0);
    terms = add_term(terms, word_t'(r.recip_error.seed), SEED_BITS, 1'b0, 25, 1'b0);
    pair = compress(terms);
    v.recip_refine.live = r.recip_error.live;
    v.recip_refine.exponent = r.recip_error.exponent;
    v.recip_refine.refine_sum = pair[0][REFINE_BITS-1:0];
    v.recip_refine.refine_carry = pair[1][REFINE_BITS-1:0];

    // VALUE
    v.recip_value.live = r.recip_refine.live;
    v.recip_value.exponent = r.recip_refine.exponent;
    v.recip_value.value = RECIPROCAL_BITS'((r.recip_refine.refine_sum + r.recip_refine.refine_carry) >> (REFINE_BITS - RECIPROCAL_BITS));

    // RESET
    if (!reset_n) begin
      v.recip_leading_one.live = 1'b0;
      v.recip_seed.live = 1'b0;
      v.recip_product.live = 1'b0;
      v.recip_error.live = 1'b0;
      v.recip_refine.live = 1'b0;
      v.recip_value.live = 1'b0;
    end

    rin = v;
  end

  always_ff @(posedge clk) begin
    r <= rin;
  end

  assign busy = r.recip_leading_one.live | r.recip_seed.live | r.recip_product.live | r.recip_error.live | r.recip_refine.live | r.recip_value.live;
  assign live = r.recip_value.live;
  assign value = r.recip_value.value;
  assign exponent = r.recip_value.exponent;

endmodule
