// Scan shift bench: drives one stimulus line into scan_in each cycle and records scan_out.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] value;
  wire  [CHAINS-1:0] scan_out;
  string             stimulus_path;
  string             response_path;
  integer            stimulus;
  integer            response;

  // DESIGN
  // Both clocks run at the shift period. The resets stay released, since
  // the clock-gate wrapper opens its gate during reset, and only scan_en
  // must hold the gates open here.
`ifdef SCAN_DUT_pkx_top
  pkx_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .s_axil_aclk    (clk),
    .s_axil_aresetn (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  pkx_tile dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // CLOCK
  always #5 clk = ~clk;

  // SHIFT
  // scan_out is recorded at the falling edge, before the next stimulus
  // line is applied.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)) begin
      $fatal(1, "scan_shift_tb needs +stimulus= and +response=");
    end
    stimulus = $fopen(stimulus_path, "r");
    response = $fopen(response_path, "w");
    if (stimulus == 0 || response == 0) begin
      $fatal(1, "scan_shift_tb cannot open %s or %s", stimulus_path, response_path);
    end
    while ($fscanf(stimulus, "%b\n", value) == 1) begin
      @(negedge clk);
      $fdisplay(response, "%b", scan_out);
      scan_in = value;
    end
    $fclose(stimulus);
    $fclose(response);
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
