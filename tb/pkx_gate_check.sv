// Checker that a clock gate passes exactly the edges that the specification allows.
module pkx_gate_check #(
  parameter string SITE = "wrapper"
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic open_now,    // the gate must pass the coming edge
  input logic open_after,  // the gate must pass the edge after it, unless in reset
  input logic gated_clk
);

  string  gate_name;
  bit     armed = 1'b0;
  bit     expected = 1'b0;
  bit     in_reset = 1'b0;
  bit     owed = 1'b0;       // an open_after seen at the last edge
  bit     passed = 1'b0;
  longint passed_edges = 0;
  longint blocked_edges = 0;
  longint reset_edges = 0;

  initial begin
    gate_name = $sformatf("%m");
    pkx_gate_check_pkg::enter(SITE);
  end

  function automatic void fail(string reason);
    $display("BENCH FAIL %s gate %s, in %s (edge %0d)", SITE, reason, gate_name, passed_edges + blocked_edges + reset_edges);
    $finish;
  endfunction

  // RULE
  // Taken from the values before the edge, as the gate's latch holds them.
  // Nothing is judged before the first reset.
  always @(posedge clk) begin
    armed = armed | (rst_n === 1'b0);
    in_reset = rst_n !== 1'b1;
    expected = open_now | owed | in_reset | scan_en;
    owed = open_after & !in_reset;
  end

  always @(posedge gated_clk) passed = 1'b1;

  // COMPARE
  always @(negedge clk) begin
    if (armed) begin
      if (passed && !expected) fail("passed an edge that it must block");
      if (!passed && expected) fail("blocked an edge that it must pass");
      if (in_reset) reset_edges = reset_edges + 1;
      else if (passed) passed_edges = passed_edges + 1;
      else blocked_edges = blocked_edges + 1;
    end
    passed = 1'b0;
  end

  final pkx_gate_check_pkg::leave(SITE, passed_edges, blocked_edges, reset_edges);

endmodule

// Gates of every kind, in the own check's build of the benches only. The
// sign-off benches stay at the ports of the design.
bind pkx_clock_gate pkx_gate_check #(.SITE("wrapper")) u_gate_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .scan_en    (scan_en),
  .open_now   (enable),
  .open_after (1'b0),
  .gated_clk  (gated_clk)
);

// A lane's gate follows its input and its 14 stage flags, not the enable
// that the lane forms from them.
bind pkx_lane pkx_gate_check #(.SITE("lane")) u_gate_check (
  .clk        (clk),
  .rst_n      (reset_n),
  .scan_en    (scan_en),
  .open_now   (window_valid
               | u_moments.r.moment_partial.peak | u_moments.r.moment_sums.live | u_moments.r.moment_parabola.live
               | u_reciprocal.r.recip_leading_one.live | u_reciprocal.r.recip_seed.live | u_reciprocal.r.recip_product.live
               | u_reciprocal.r.recip_error.live | u_reciprocal.r.recip_refine.live | u_reciprocal.r.recip_value.live
               | u_multiplier.r.mult_offset_product.live | u_multiplier.r.mult_offset_sum.live | u_multiplier.r.mult_delta.live
               | u_multiplier.r.mult_amplitude_product.live | u_multiplier.r.mult_word.live),
  .open_after (1'b0),
  .gated_clk  (gated_clk)
);

// The read data register loads in the cycle after a read of the macro.
bind pkx_line_buffer pkx_gate_check #(.SITE("read data")) u_gate_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .scan_en    (scan_en),
  .open_now   (1'b0),
  .open_after (enable & ~write),
  .gated_clk  (u_read_data.gated_clk)
);
