// One column's peak extraction pipeline, on its own gated clock.
module pkx_lane
  import pkx_pkg::*;
  import pkx_lane_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic window_valid,
  input  logic [WINDOW_ROWS-1:0][CODE_BITS-1:0] codes,   // oldest row first
  input  limits_t limits,
  input  logic [ROW_BITS-1:0] row,                       // center row at POSITION_STAGE
  output logic live,
  output result_t result
);

  // Terms that wait beside the reciprocal for the multipliers
  typedef struct packed {
    logic [SLOPE_BITS-1:0] s1;
    logic [LEVEL_BITS-1:0] u;
  } waiting_t;

  localparam int WAITING_BITS = $bits(waiting_t);

  typedef struct packed {
    logic [RECIPROCAL_STAGES*WAITING_BITS-1:0] waiting;   // stage i at [WAITING_BITS*i +: WAITING_BITS], flat for Icarus Verilog
    logic [OFFSET_NUMERATOR_BITS-1:0] c1s1;
  } registers_t;

  registers_t r;
  registers_t rin;

  waiting_t ready;                                      // last waiting stage, beside RM
  logic [SLOPE_BITS-1:0] s1_before_ready;

  logic gated_clk;
  logic moments_busy;
  logic moments_live;
  logic [CURVATURE_BITS-1:0] d;
  logic [LEVEL_BITS-1:0] u;
  logic [SLOPE_BITS-1:0] s1;
  logic reciprocal_busy;
  logic reciprocal_live;
  logic [RECIPROCAL_BITS-1:0] reciprocal;
  logic [EXPONENT_BITS-1:0] exponent;
  logic multiplier_busy;

  // CLOCK GATE
  // Open while a window is at the lane input or any stage holds a live one.
  // Every stage flag is then clear whenever the clock stops.
  pkx_clock_gate u_clock_gate (
    .clk       (clk),
    .rst_n     (reset_n),
    .enable    (window_valid | moments_busy | reciprocal_busy | multiplier_busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // UNITS
  pkx_lane_moments u_moments (
    .clk           (gated_clk),
    .reset_n       (reset_n),
    .window_valid  (window_valid),
    .codes         (codes),
    .threshold     (limits.threshold),
    .asymmetry_max (limits.asymmetry_max),
    .busy          (moments_busy),
    .live          (moments_live),
    .d             (d),
    .u             (u),
    .s1            (s1)
  );

  pkx_reciprocal u_reciprocal (
    .clk      (gated_clk),
    .reset_n  (reset_n),
    .valid    (moments_live),
    .d        (d),
    .busy     (reciprocal_busy),
    .live     (reciprocal_live),
    .value    (reciprocal),
    .exponent (exponent)
  );

  pkx_lane_multiplier u_multiplier (
    .clk        (gated_clk),
    .reset_n    (reset_n),
    .valid      (reciprocal_live),
    .reciprocal (reciprocal),
    .exponent   (exponent),
    .c1s1       (r.c1s1),
    .s1         (ready.s1),
    .u          (ready.u),
    .row        (row),
    .width_min  (limits.width_min),
    .width_max  (limits.width_max),
    .busy       (multiplier_busy),
    .live       (live),
    .result     (result)
  );

  assign ready = r.waiting[WAITING_BITS*(RECIPROCAL_STAGES-1) +: WAITING_BITS];
  assign s1_before_ready = r.waiting[WAITING_BITS*(RECIPROCAL_STAGES-1)-SLOPE_BITS +: SLOPE_BITS];   // upper field of the stage before

  always_comb begin
    registers_t v;
    terms_t terms;

    v = r;

    // WAITING TERMS
    v.waiting = {r.waiting[(RECIPROCAL_STAGES-1)*WAITING_BITS-1:0], waiting_t'({s1, u})};

    // C1Q*S1, ready with RM
    terms = '0;
    terms = add_product(terms, word_t'(s1_before_ready), SLOPE_BITS, 1'b1, C1Q);
    v.c1s1 = OFFSET_NUMERATOR_BITS'(total(terms));

    rin = v;
  end

  always_ff @(posedge gated_clk) begin
    r <= rin;
  end

endmodule
