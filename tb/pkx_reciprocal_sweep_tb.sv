// Exhaustive testbench of the reciprocal against the specification, and of the lane results at the values where they differ.
module pkx_reciprocal_sweep_tb;

  import pkx_pkg::*;
  import pkx_lane_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint D_LAST = (longint'(1) << (CURVATURE_BITS - 1)) - 1;   // largest D that the lane can carry
  localparam int LEVELS = 3;

  // RECIPROCAL
  logic                       clk = 1'b0;
  logic                       reset_n = 1'b0;
  logic                       valid = 1'b0;
  logic [CURVATURE_BITS-1:0]  d = '0;
  logic                       reciprocal_busy;
  logic                       reciprocal_live;
  logic [RECIPROCAL_BITS-1:0] reciprocal;
  logic [EXPONENT_BITS-1:0]   exponent;

  pkx_reciprocal dut (
    .clk      (clk),
    .reset_n  (reset_n),
    .valid    (valid),
    .d        (d),
    .busy     (reciprocal_busy),
    .live     (reciprocal_live),
    .value    (reciprocal),
    .exponent (exponent)
  );

  // MULTIPLIERS
  // One takes the specification's RM and E, the other the reciprocal's.
  logic                             window_valid = 1'b0;
  logic [RECIPROCAL_BITS-1:0]       expected_reciprocal = '0;
  logic [EXPONENT_BITS-1:0]         expected_exponent = '0;
  logic [RECIPROCAL_BITS-1:0]       tested_reciprocal = '0;
  logic [EXPONENT_BITS-1:0]         tested_exponent = '0;
  logic [OFFSET_NUMERATOR_BITS-1:0] c1s1 = '0;
  logic [SLOPE_BITS-1:0]            s1 = '0;
  logic [LEVEL_BITS-1:0]            u = '0;
  logic                             expected_busy;
  logic                             expected_live;
  result_t                          expected_result;
  logic                             tested_busy;
  logic                             tested_live;
  result_t                          tested_result;

  pkx_lane_multiplier u_expected (
    .clk        (clk),
    .reset_n    (reset_n),
    .valid      (window_valid),
    .reciprocal (expected_reciprocal),
    .exponent   (expected_exponent),
    .c1s1       (c1s1),
    .s1         (s1),
    .u          (u),
    .row        (ROW_BITS'(100)),
    .width_min  (8'd0),
    .width_max  (8'd255),
    .busy       (expected_busy),
    .live       (expected_live),
    .result     (expected_result)
  );

  pkx_lane_multiplier u_tested (
    .clk        (clk),
    .reset_n    (reset_n),
    .valid      (window_valid),
    .reciprocal (tested_reciprocal),
    .exponent   (tested_exponent),
    .c1s1       (c1s1),
    .s1         (s1),
    .u          (u),
    .row        (ROW_BITS'(100)),
    .width_min  (8'd0),
    .width_max  (8'd255),
    .busy       (tested_busy),
    .live       (tested_live),
    .result     (tested_result)
  );

  always #0.5 clk = ~clk;

  // SPECIFICATION
  function automatic int leading_one(longint value);
    int position = 0;
    for (int i = 0; i < 63; i++) begin
      if (value[i]) position = i;
    end
    return position;
  endfunction

  function automatic longint specified_reciprocal(longint divisor);
    longint normal;
    longint index;
    longint seed;
    longint error;
    normal = divisor << (15 - leading_one(divisor));
    index = (normal >> 9) & 63;
    seed = ((longint'(1) << 18) + 129 + 2 * index) / (2 * (129 + 2 * index));
    error = (longint'(1) << 26) - normal * seed;
    return (seed * error) >> 20;
  endfunction

  function automatic longint gcd(longint a, longint b);
    longint rest;
    if (a < 0) a = -a;
    if (b < 0) b = -b;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // A window's D is the sum of (K2 - W*k^2)*y(k), so every D that a window
  // gives is a multiple of the coefficients' common divisor.
  function automatic longint curvature_step();
    longint step = 0;
    for (int k = -HALF_ROWS; k <= HALF_ROWS; k++) step = gcd(step, K2 - longint'(WINDOW_ROWS) * k * k);
    return step;
  endfunction

  function automatic bit reachable(longint divisor);
    return divisor % curvature_step() == 0 && divisor <= CURVATURE_HIGH;
  endfunction

  // SWEEP
  longint applied [$];
  longint differing [$];
  longint tested_value [longint];
  int     tested_power [longint];
  longint applied_d;
  string  reach_note;
  longint live_values = 0;
  longint reachable_differing = 0;
  longint windows = 0;
  longint live_windows = 0;
  longint changed_windows = 0;
  longint slope;
  longint levels [LEVELS];

  always @(negedge clk) begin
    if (reciprocal_live) begin
      applied_d = applied.pop_front();
      live_values++;
      if (longint'(reciprocal) != specified_reciprocal(applied_d) || int'(exponent) != leading_one(applied_d)) begin
        differing.push_back(applied_d);
        tested_value[applied_d] = longint'(reciprocal);
        tested_power[applied_d] = int'(exponent);
        reach_note = reachable(applied_d) ? ", reachable from a window" : "";
        $display("D %0d: RM %0d E %0d, the specification gives RM %0d E %0d%s", applied_d, reciprocal, exponent,
                 specified_reciprocal(applied_d), leading_one(applied_d), reach_note);
      end
    end
  end

  function automatic bit results_differ();
    return expected_live !== tested_live || (expected_live && expected_result !== tested_result);
  endfunction

  initial begin
    // Three levels U for amplitudes of 8, 96 and 186, the span that the
    // code windows give at W = 5.
    levels[0] = DET * 8;
    levels[1] = DET * 96;
    levels[2] = DET * 186;

    repeat (4) @(negedge clk);
    reset_n = 1'b1;

    // EVERY D
    for (longint x = 1; x <= D_LAST; x++) begin
      @(negedge clk);
      valid = 1'b1;
      d = CURVATURE_BITS'(x);
      applied.push_back(x);
    end
    @(negedge clk);
    valid = 1'b0;
    repeat (RECIPROCAL_STAGES + 2) @(negedge clk);
    foreach (differing[i]) reachable_differing += reachable(differing[i]);
    $display("SWEEP %0d values of D, %0d live, %0d differ from the specification, %0d of them reachable from a window (multiples of %0d up to %0d)",
             D_LAST, live_values, differing.size(), reachable_differing, curvature_step(), CURVATURE_HIGH);

    // WINDOWS
    // Every slope with three levels at each reachable D whose RM or E
    // differs, through both multipliers.
    foreach (differing[i]) begin
      if (reachable(differing[i])) begin
        for (slope = -SLOPE_MAX; slope <= SLOPE_MAX; slope++) begin
          for (int level = 0; level < LEVELS; level++) begin
            @(negedge clk);
            if (results_differ()) changed_windows++;
            live_windows += expected_live;
            window_valid = 1'b1;
            expected_reciprocal = RECIPROCAL_BITS'(specified_reciprocal(differing[i]));
            expected_exponent = EXPONENT_BITS'(leading_one(differing[i]));
            tested_reciprocal = RECIPROCAL_BITS'(tested_value[differing[i]]);
            tested_exponent = EXPONENT_BITS'(tested_power[differing[i]]);
            s1 = SLOPE_BITS'(slope);
            c1s1 = OFFSET_NUMERATOR_BITS'(C1Q * slope);
            u = LEVEL_BITS'(levels[level]);
            windows++;
          end
        end
      end
    end
    @(negedge clk);
    window_valid = 1'b0;
    repeat (MULTIPLIER_STAGES + 2) begin
      @(negedge clk);
      if (results_differ()) changed_windows++;
      live_windows += expected_live;
    end
    $display("WINDOWS %0d windows at the reachable D that differ, %0d live, %0d change their result", windows, live_windows, changed_windows);

    // VERDICT
    if (live_values != D_LAST) begin
      $display("BENCH FAIL %0d of %0d values of D came out of the reciprocal", live_values, D_LAST);
    end else if (differing.size() != 0) begin
      $display("BENCH FAIL %0d of %0d reciprocals differ from the specification", differing.size(), D_LAST);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #100ms;
    $display("BENCH FAIL watchdog: the sweep did not finish");
    $finish;
  end

endmodule
