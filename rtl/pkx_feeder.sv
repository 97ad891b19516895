// Pixel feeder: input registers, log2 codes, row and group counters and the profile protocol.
module pkx_feeder
  import pkx_pkg::*;
  import pkx_top_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,       // port reset, for the input registers
  input  logic                                  core_rst_n,  // registered core reset
  input  logic                                  pix_valid,
  input  logic [PIXELS_PER_BEAT*PIXEL_BITS-1:0] pix_data,
  input  logic                                  pix_sop,
  input  logic                                  pix_sor,
  input  logic                                  pix_eop,

  // LINE BUFFERS AND CURRENT ROW
  output logic                                  beat_valid,
  output logic [GROUP_BITS-1:0]                 beat_group,
  output logic [WINDOW_ROWS-1:0]                beat_write,  // buffer of the current row, one-hot
  output logic [BEAT_CODE_BITS-1:0]             beat_codes,

  // WINDOWS ISSUED
  output logic                                  issue_valid,
  output logic                                  issue_tag,

  // WINDOW CONTROL
  output logic                                  window_valid,
  output logic                                  window_first,
  output logic                                  window_tag,
  output logic [GROUP_BITS-1:0]                 window_group,
  output logic [ROW_BITS-1:0]                   window_row,
  output logic [WINDOW_ROWS-1:0]                window_newest,

  // PROFILE ENDS AND ERRORS
  output logic [1:0]                            end_valid,   // bit 0 closed by pix_sop, bit 1 by pix_eop
  output logic [1:0]                            end_tag,
  output logic [1:0]                            end_errored,
  output logic [1:0]                            error_count
);

  typedef struct packed {
    // INPUT REGISTERS
    logic                                  in_valid;
    logic                                  in_sop;
    logic                                  in_sor;
    logic                                  in_eop;
    logic [PIXELS_PER_BEAT*PIXEL_BITS-1:0] in_data;
    // PROTOCOL
    logic                                  open;
    logic                                  silent;      // after core reset, until pix_sop
    logic                                  tag;
    logic [ROW_BITS-1:0]                   row;
    logic [WINDOW_ROWS-1:0]                newest;
    logic [GROUP_BITS:0]                   beats;       // beats taken in the current row
    logic                                  overflow;    // past the last row, dropping up to pix_eop
    logic                                  long_row;
    logic                                  errored;
    // BEAT
    logic                                  beat_valid;
    logic [GROUP_BITS-1:0]                 beat_group;
    logic [WINDOW_ROWS-1:0]                beat_write;
    logic [BEAT_CODE_BITS-1:0]             beat_codes;
    logic                                  issue_valid;
    logic                                  issue_first;
    logic                                  issue_tag;
    logic [ROW_BITS-1:0]                   issue_row;
    // WINDOW
    logic                                  window_valid;
    logic                                  window_first;
    logic                                  window_tag;
    logic [GROUP_BITS-1:0]                 window_group;
    logic [ROW_BITS-1:0]                   window_row;
    logic [WINDOW_ROWS-1:0]                window_newest;
    // EVENTS
    logic [1:0]                            end_valid;
    logic [1:0]                            end_tag;
    logic [1:0]                            end_errored;
    logic [1:0]                            error_count;
  } feeder_t;

  feeder_t r;
  feeder_t rin;

  always_comb begin
    feeder_t v;
    logic accept;
    logic [PIXELS_PER_BEAT*PIXEL_BITS-1:0] pixels;
    logic [BEAT_CODE_BITS-1:0] codes;
    v = r;
    accept = 1'b0;

    // INPUT REGISTERS
    v.in_valid = pix_valid;
    v.in_sop = pix_sop;
    v.in_sor = pix_sor;
    v.in_eop = pix_eop;
    v.in_data = pix_data;

    // LOG2 CODES
    pixels = r.in_data;
    for (int pixel = 0; pixel < PIXELS_PER_BEAT; pixel++) begin
      codes[CODE_BITS*pixel +: CODE_BITS] = log2_code(pixels[PIXEL_BITS*pixel +: PIXEL_BITS]);
    end
    v.beat_codes = codes;

    // WINDOW CONTROL
    v.window_valid = r.issue_valid;
    v.window_first = r.issue_first;
    v.window_tag = r.issue_tag;
    v.window_group = r.beat_group;
    v.window_row = r.issue_row;
    v.window_newest = r.beat_write;

    // PROTOCOL
    v.beat_valid = 1'b0;
    v.issue_valid = 1'b0;
    v.end_valid = '0;
    v.error_count = '0;

    if (r.in_valid) begin
      if (r.in_sop) begin
        if (r.open) begin
          v.error_count = v.error_count + 2'd1;
          v.end_valid[0] = 1'b1;
          v.end_tag[0] = r.tag;
          v.end_errored[0] = 1'b1;
        end
        v.open = 1'b1;
        v.silent = 1'b0;
        v.tag = ~r.tag;
        v.row = '0;
        v.newest = WINDOW_ROWS'(1);
        v.beats = '0;
        v.overflow = 1'b0;
        v.long_row = 1'b0;
        v.errored = ~r.in_sor;
        if (!r.in_sor) begin
          v.error_count = v.error_count + 2'd1;
        end
        accept = 1'b1;
      end else if (!r.open) begin
        if (!r.silent) begin
          v.error_count = v.error_count + 2'd1;
        end
      end else if (!r.overflow) begin
        if (r.in_sor) begin
          if (r.beats != (GROUP_BITS+1)'(GROUPS)) begin
            v.error_count = v.error_count + 2'd1;
            v.errored = 1'b1;
          end
          if (r.row == ROW_BITS'(MAX_ROWS - 1)) begin
            v.error_count = v.error_count + 2'd1;
            v.errored = 1'b1;
            v.overflow = 1'b1;
          end else begin
            v.row = r.row + 1'b1;
            v.newest = {r.newest[WINDOW_ROWS-2:0], r.newest[WINDOW_ROWS-1]};
            v.beats = '0;
            v.long_row = 1'b0;
            accept = 1'b1;
          end
        end else if (r.beats == (GROUP_BITS+1)'(GROUPS)) begin
          if (!r.long_row) begin
            v.error_count = v.error_count + 2'd1;
            v.errored = 1'b1;
            v.long_row = 1'b1;
          end
        end else begin
          accept = 1'b1;
        end
      end

      // BEAT AND WINDOW
      if (accept) begin
        v.beat_valid = 1'b1;
        v.beat_group = v.beats[GROUP_BITS-1:0];
        v.beat_write = v.newest;
        v.beats = v.beats + 1'b1;
        v.issue_valid = v.row >= ROW_BITS'(WINDOW_ROWS - 1);
        v.issue_first = v.row == ROW_BITS'(WINDOW_ROWS - 1);
        v.issue_tag = v.tag;
        v.issue_row = v.row - ROW_BITS'(HALF_ROWS);
      end

      // PROFILE END
      if (r.in_eop && v.open) begin
        if (!v.overflow && !(accept && v.beats == (GROUP_BITS+1)'(GROUPS))) begin
          v.error_count = v.error_count + 2'd1;
          v.errored = 1'b1;
        end
        v.end_valid[1] = 1'b1;
        v.end_tag[1] = v.tag;
        v.end_errored[1] = v.errored;
        v.open = 1'b0;
      end
    end

    // RESET
    if (!core_rst_n) begin
      v.open = 1'b0;
      v.silent = 1'b1;
      v.tag = 1'b0;
      v.row = '0;
      v.newest = WINDOW_ROWS'(1);
      v.beats = '0;
      v.overflow = 1'b0;
      v.long_row = 1'b0;
      v.errored = 1'b0;
      v.beat_valid = 1'b0;
      v.issue_valid = 1'b0;
      v.window_valid = 1'b0;
      v.end_valid = '0;
      v.error_count = '0;
    end
    if (!rst_n) begin
      v.in_valid = 1'b0;
      v.in_sop = 1'b0;
      v.in_sor = 1'b0;
      v.in_eop = 1'b0;
    end

    rin = v;
  end

  always_ff @(posedge clk) r <= rin;

  // OUTPUTS
  assign beat_valid = r.beat_valid;
  assign beat_group = r.beat_group;
  assign beat_write = r.beat_write;
  assign beat_codes = r.beat_codes;
  assign issue_valid = r.issue_valid;
  assign issue_tag = r.issue_tag;
  assign window_valid = r.window_valid;
  assign window_first = r.window_first;
  assign window_tag = r.window_tag;
  assign window_group = r.window_group;
  assign window_row = r.window_row;
  assign window_newest = r.window_newest;
  assign end_valid = r.end_valid;
  assign end_tag = r.end_tag;
  assign end_errored = r.end_errored;
  assign error_count = r.error_count;

endmodule
