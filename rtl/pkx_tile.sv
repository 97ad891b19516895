// Hardened tile of four lanes with their state requests and survivor compare.
module pkx_tile
  import pkx_pkg::*;
  import pkx_lane_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // WINDOW
  input  logic win_valid,
  input  logic win_first,
  input  logic win_tag,
  input  logic [GROUP_BITS-1:0] win_group,
  input  logic [ROW_BITS-1:0] win_row,
  input  logic [WINDOW_BITS-1:0] win_data,

  // STATE
  output logic st_rd_valid,
  output logic [GROUP_BITS-1:0] st_rd_group,
  input  logic [STATE_BITS-1:0] st_rd_data,
  output logic st_wr_valid,
  output logic [GROUP_BITS-1:0] st_wr_group,
  output logic st_wr_tag,
  output logic [STATE_BITS-1:0] st_wr_data,

  // LIMITS
  input  logic [31:0] cfg_limits,

  // SCAN
  input  logic scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // Per-stage and per-lane fields are flat vectors, stage or lane i at
  // [width*i +: width], because Icarus Verilog misplaces slices of packed
  // arrays held in a struct.
  typedef struct packed {
    logic reset_n;                                            // reset entry
    logic [SURVIVOR_STAGE:0] valid;
    logic [SURVIVOR_STAGE:0] first;
    logic [SURVIVOR_STAGE:0] tag;
    logic [(SURVIVOR_STAGE+1)*GROUP_BITS-1:0] group;
    logic [(SURVIVOR_STAGE+1)*ROW_BITS-1:0] row;
    logic [LANES*LANE_CODE_BITS-1:0] window;
    limits_t limits;
    logic [STATE_BITS-1:0] stored;
    logic read_valid;
    logic [GROUP_BITS-1:0] read_group;
    logic write_valid;
    logic [GROUP_BITS-1:0] write_group;
    logic write_tag;
    logic [STATE_BITS-1:0] write_data;
  } registers_t;

  registers_t r;
  registers_t rin;

  logic [LANES-1:0] lane_live;
  logic [STATE_BITS-1:0] lane_result;

  // LANES
  pkx_lane u_lane_0 (
    .clk          (clk),
    .reset_n      (r.reset_n),
    .scan_en      (scan_en),
    .window_valid (r.valid[0]),
    .codes        (r.window[LANE_CODE_BITS*0 +: LANE_CODE_BITS]),
    .limits       (r.limits),
    .row          (r.row[ROW_BITS*POSITION_STAGE +: ROW_BITS]),
    .live         (lane_live[0]),
    .result       (lane_result[RESULT_BITS*0 +: RESULT_BITS])
  );

  pkx_lane u_lane_1 (
    .clk          (clk),
    .reset_n      (r.reset_n),
    .scan_en      (scan_en),
    .window_valid (r.valid[0]),
    .codes        (r.window[LANE_CODE_BITS*1 +: LANE_CODE_BITS]),
    .limits       (r.limits),
    .row          (r.row[ROW_BITS*POSITION_STAGE +: ROW_BITS]),
    .live         (lane_live[1]),
    .result       (lane_result[RESULT_BITS*1 +: RESULT_BITS])
  );

  pkx_lane u_lane_2 (
    .clk          (clk),
    .reset_n      (r.reset_n),
    .scan_en      (scan_en),
    .window_valid (r.valid[0]),
    .codes        (r.window[LANE_CODE_BITS*2 +: LANE_CODE_BITS]),
    .limits       (r.limits),
    .row          (r.row[ROW_BITS*POSITION_STAGE +: ROW_BITS]),
    .live         (lane_live[2]),
    .result       (lane_result[RESULT_BITS*2 +: RESULT_BITS])
  );

  pkx_lane u_lane_3 (
    .clk          (clk),
    .reset_n      (r.reset_n),
    .scan_en      (scan_en),
    .window_valid (r.valid[0]),
    .codes        (r.window[LANE_CODE_BITS*3 +: LANE_CODE_BITS]),
    .limits       (r.limits),
    .row          (r.row[ROW_BITS*POSITION_STAGE +: ROW_BITS]),
    .live         (lane_live[3]),
    .result       (lane_result[RESULT_BITS*3 +: RESULT_BITS])
  );

  // Codes of one lane, oldest row first
  function automatic logic [WINDOW_ROWS-1:0][CODE_BITS-1:0] lane_codes(logic [WINDOW_BITS-1:0] data, int lane);
    logic [WINDOW_ROWS*CODE_BITS-1:0] codes;
    for (int slot = 0; slot < WINDOW_ROWS; slot++) begin
      codes[CODE_BITS*slot +: CODE_BITS] = data[CODE_BITS*(LANES*slot+lane) +: CODE_BITS];
    end
    return codes;
  endfunction

  // Word written back for one lane
  function automatic result_t survivor(result_t stored, logic first, logic live, result_t candidate);
    result_t kept;
    kept = first ? '0 : stored;
    return live && candidate.amplitude > kept.amplitude ? candidate : kept;
  endfunction

  always_comb begin
    registers_t v;
    logic [STATE_BITS-1:0] stored;
    logic [STATE_BITS-1:0] write_data;

    v = r;

    // INPUT REGISTERS AND CONTROL PIPELINE
    v.reset_n = rst_n;
    v.valid = {r.valid[SURVIVOR_STAGE-1:0], win_valid};
    v.first = {r.first[SURVIVOR_STAGE-1:0], win_first};
    v.tag = {r.tag[SURVIVOR_STAGE-1:0], win_tag};
    v.group = {r.group[SURVIVOR_STAGE*GROUP_BITS-1:0], win_group};
    v.row = {r.row[SURVIVOR_STAGE*ROW_BITS-1:0], win_row};
    v.window = {lane_codes(win_data, 3), lane_codes(win_data, 2), lane_codes(win_data, 1), lane_codes(win_data, 0)};
    v.limits = cfg_limits;
    v.stored = st_rd_data;

    // STATE READ
    // The request register is set with the window's move to stage
    // READ_STAGE+1. The spine registers it, the macro reads, the spine
    // registers the word onto st_rd_data three cycles after the request,
    // and the stored register holds it from the fourth, when the window is
    // at SURVIVOR_STAGE.
    v.read_valid = r.valid[READ_STAGE] && !r.first[READ_STAGE];
    v.read_group = r.group[GROUP_BITS*READ_STAGE +: GROUP_BITS];

    // SURVIVOR
    stored = r.stored;
    for (int lane = 0; lane < LANES; lane++) begin
      write_data[RESULT_BITS*lane +: RESULT_BITS] = survivor(stored[RESULT_BITS*lane +: RESULT_BITS], r.first[SURVIVOR_STAGE], lane_live[lane], lane_result[RESULT_BITS*lane +: RESULT_BITS]);
    end
    v.write_data = write_data;
    v.write_valid = r.valid[SURVIVOR_STAGE];
    v.write_group = r.group[GROUP_BITS*SURVIVOR_STAGE +: GROUP_BITS];
    v.write_tag = r.tag[SURVIVOR_STAGE];

    // RESET
    // The input valid register takes the port reset, so that a window is
    // accepted in the first cycle after reset. Every later stage follows the
    // reset entry register and is released before that window reaches it.
    if (!rst_n) begin
      v.valid[0] = 1'b0;
    end
    if (!r.reset_n) begin
      v.valid[SURVIVOR_STAGE:1] = '0;
      v.read_valid = 1'b0;
      v.write_valid = 1'b0;
    end

    rin = v;
  end

  always_ff @(posedge clk) begin
    r <= rin;
  end

  // OUTPUTS
  assign st_rd_valid = r.read_valid;
  assign st_rd_group = r.read_group;
  assign st_wr_valid = r.write_valid;
  assign st_wr_group = r.write_group;
  assign st_wr_tag = r.write_tag;
  assign st_wr_data = r.write_data;
  assign scan_out = '0;

endmodule
