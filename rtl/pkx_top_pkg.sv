// Register map, fixed values and the log2 code of the top level.
package pkx_top_pkg;

  import pkx_pkg::*;

  // REGISTER INDICES (address bits 7:2)
  localparam int REGISTER_INDEX_BITS = 6;
  localparam logic [REGISTER_INDEX_BITS-1:0] ID_INDEX = 6'h00;
  localparam logic [REGISTER_INDEX_BITS-1:0] CONFIG_INDEX = 6'h01;
  localparam logic [REGISTER_INDEX_BITS-1:0] LIMITS_INDEX = 6'h02;
  localparam logic [REGISTER_INDEX_BITS-1:0] STATUS_INDEX = 6'h03;
  localparam logic [REGISTER_INDEX_BITS-1:0] PROFILES_INDEX = 6'h04;
  localparam logic [REGISTER_INDEX_BITS-1:0] ERRORS_INDEX = 6'h05;
  localparam logic [REGISTER_INDEX_BITS-1:0] DROPS_INDEX = 6'h06;
  localparam logic [REGISTER_INDEX_BITS-1:0] OVERRUNS_INDEX = 6'h07;

  // REGISTER VALUES
  localparam logic [31:0] ID_VALUE = 32'h504B_5801;
  localparam logic [31:0] CONFIG_VALUE = {16'(COLUMNS), 8'(TILES), 8'(WINDOW_ROWS)};
  localparam logic [31:0] LIMITS_RESET = 32'h60C0_1020;
  localparam int STATUS_BITS = 3;
  localparam int COUNTER_BITS = 16;

  // RESPONSES
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // SPINE
  localparam int SPINE_COLUMNS = TILES / 2;
  localparam int COLUMN_CODE_BITS = 2 * LANES * CODE_BITS;
  localparam int BEAT_CODE_BITS = PIXELS_PER_BEAT * CODE_BITS;
  localparam int BEAT_BITS = 2 * STATE_BITS;
  localparam int STATE_MACRO_BITS = 64;

  // DRAIN
  // Beats issued and not yet sent. A beat holds its credit for six cycles,
  // from issue to transfer, and the seventh lets a packet stream at one beat
  // a cycle with m_axis_tready high although the issue does not look at the
  // transfer of the same cycle.
  localparam int DRAIN_CREDITS = 7;
  localparam int DRAIN_FIFO_DEPTH = DRAIN_CREDITS - 1;
  localparam int BEAT_COUNT_BITS = 9;

  // Leading-one position in the upper nibble, the four bits below it in the lower.
  function automatic logic [CODE_BITS-1:0] log2_code(input logic [PIXEL_BITS-1:0] pixel);
    logic [3:0] exponent;
    logic [3:0] fraction;
    exponent = '0;
    fraction = '0;
    for (int position = 0; position < PIXEL_BITS; position++) begin
      if (pixel[position]) begin
        exponent = 4'(position);
        fraction = 4'({pixel, 4'b0000} >> position);
      end
    end
    return {exponent, fraction};
  endfunction

endpackage
