// Spine column: window, state and limit registers of two facing tiles and their four state macros.
module pkx_spine_column
  import pkx_pkg::*;
  import pkx_top_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  // CURRENT ROW AND LINE BUFFERS
  input  logic                                         beat_valid,
  input  logic [COLUMN_CODE_BITS-1:0]                  beat_codes,
  input  logic [WINDOW_ROWS-1:0][COLUMN_CODE_BITS-1:0] buffer_codes,

  // WINDOW CONTROL
  input  logic                                         window_valid,
  input  logic                                         window_first,
  input  logic                                         window_tag,
  input  logic [GROUP_BITS-1:0]                        window_group,
  input  logic [ROW_BITS-1:0]                          window_row,
  input  logic [WINDOW_ROWS-1:0]                       window_newest,
  input  logic [31:0]                                  limits,

  // DRAIN
  input  logic                                         drain_read,
  input  logic [GROUP_BITS-1:0]                        drain_group,
  output logic                                         drain_served,   // a cycle ahead of drain_data
  output logic [BEAT_BITS-1:0]                         drain_data,

  // TILES, NORTH FIRST
  output logic [1:0]                                   tile_rst_n,
  output logic [1:0]                                   win_valid,
  output logic [1:0]                                   win_first,
  output logic [1:0]                                   win_tag,
  output logic [1:0][GROUP_BITS-1:0]                   win_group,
  output logic [1:0][ROW_BITS-1:0]                     win_row,
  output logic [1:0][WINDOW_BITS-1:0]                  win_data,
  input  logic [1:0]                                   st_rd_valid,
  input  logic [1:0][GROUP_BITS-1:0]                   st_rd_group,
  output logic [1:0][STATE_BITS-1:0]                   st_rd_data,
  input  logic [1:0]                                   st_wr_valid,
  input  logic [1:0][GROUP_BITS-1:0]                   st_wr_group,
  input  logic [1:0][STATE_BITS-1:0]                   st_wr_data,
  output logic [1:0][31:0]                             cfg_limits
);

  localparam int TILE_CODE_BITS = LANES * CODE_BITS;

  typedef struct packed {
    logic                               row_valid;      // current row in the first row register
    logic                               window_valid;
    logic                               window_first;
    logic                               window_tag;
    logic [GROUP_BITS-1:0]              window_group;
    logic [ROW_BITS-1:0]                window_row;
    logic [1:0][WINDOW_ROWS-1:0]        newest;         // copy for each tile's rotation
    logic [1:0]                         tile_reset_n;
    logic [1:0][31:0]                   limits;
    logic [1:0]                         win_valid;
    logic [1:0]                         read_valid;
    logic [1:0][GROUP_BITS-1:0]         read_group;
    logic [1:0]                         served;         // drain read taken, up to the macro data
    logic [1:0][STATE_BITS-1:0]         read_data;
    logic [1:0]                         write_valid;
    logic [1:0][GROUP_BITS-1:0]         write_group;
    logic [1:0][STATE_BITS-1:0]         write_data;
  } column_t;

  typedef struct packed {
    logic                   first;
    logic                   tag;
    logic [GROUP_BITS-1:0]  group;
    logic [ROW_BITS-1:0]    row;
    logic [WINDOW_BITS-1:0] data;
  } window_t;

  column_t r;
  column_t rin;
  logic [COLUMN_CODE_BITS-1:0] row_held;
  logic [COLUMN_CODE_BITS-1:0] row_current;
  logic [1:0][STATE_BITS-1:0] macro_data;
  window_t [1:0] window;
  window_t [1:0] window_in;

  // Slot i holds row r-(W-1)+i, kept in buffer (r+1+i) mod W. The last slot
  // is the current row, which is being written and so comes from the bus.
  function automatic logic [WINDOW_BITS-1:0] rotate(
    input logic [WINDOW_ROWS-1:0]                     newest,
    input logic [WINDOW_ROWS-1:0][TILE_CODE_BITS-1:0] buffers,
    input logic [TILE_CODE_BITS-1:0]                  current
  );
    logic [WINDOW_BITS-1:0] data;
    logic [WINDOW_ROWS-1:0] select;
    logic [TILE_CODE_BITS-1:0] slot;
    for (int index = 0; index < WINDOW_ROWS - 1; index++) begin
      select = (newest << (index + 1)) | (newest >> (WINDOW_ROWS - 1 - index));
      slot = '0;
      for (int buffer = 0; buffer < WINDOW_ROWS; buffer++) begin
        if (select[buffer]) begin
          slot = slot | buffers[buffer];
        end
      end
      data[TILE_CODE_BITS*index +: TILE_CODE_BITS] = slot;
    end
    data[TILE_CODE_BITS*(WINDOW_ROWS-1) +: TILE_CODE_BITS] = current;
    return data;
  endfunction

  always_comb begin
    column_t v;
    logic lanes_read;
    logic [COLUMN_CODE_BITS-1:0] codes;
    logic [WINDOW_ROWS-1:0][TILE_CODE_BITS-1:0] north_buffers;
    logic [WINDOW_ROWS-1:0][TILE_CODE_BITS-1:0] south_buffers;
    logic [1:0] read_valid;
    logic [1:0][GROUP_BITS-1:0] read_group;
    v = r;

    // WINDOW CONTROL
    v.row_valid = beat_valid;
    v.window_valid = window_valid;
    v.window_first = window_first;
    v.window_tag = window_tag;
    v.window_group = window_group;
    v.window_row = window_row;
    v.newest = {2{window_newest}};
    v.win_valid = {2{r.window_valid}};

    // ROTATION
    for (int buffer = 0; buffer < WINDOW_ROWS; buffer++) begin
      codes = buffer_codes[buffer];
      north_buffers[buffer] = codes[TILE_CODE_BITS-1:0];
      south_buffers[buffer] = codes[COLUMN_CODE_BITS-1:TILE_CODE_BITS];
    end
    window_in[0] = {r.window_first, r.window_tag, r.window_group, r.window_row,
                    rotate(r.newest[0], north_buffers, row_current[TILE_CODE_BITS-1:0])};
    window_in[1] = {r.window_first, r.window_tag, r.window_group, r.window_row,
                    rotate(r.newest[1], south_buffers, row_current[COLUMN_CODE_BITS-1:TILE_CODE_BITS])};

    // TILE RESET AND LIMITS
    v.tile_reset_n = {2{rst_n}};
    v.limits = {2{limits}};

    // STATE READ
    // The lanes always own the read port. The drain read goes to a column
    // only when neither tile of it reads, and is reported with its data.
    lanes_read = |st_rd_valid;
    for (int tile = 0; tile < 2; tile++) begin
      read_valid[tile] = st_rd_valid[tile] | (drain_read & ~lanes_read);
      read_group[tile] = st_rd_valid[tile] ? st_rd_group[tile] : drain_group;
    end
    v.read_valid = read_valid;
    v.read_group = read_group;
    v.served = {r.served[0], drain_read & ~lanes_read};
    v.read_data = macro_data;

    // STATE WRITE
    v.write_valid = st_wr_valid;
    v.write_group = st_wr_group;
    v.write_data = st_wr_data;

    // RESET
    if (!rst_n) begin
      v.row_valid = 1'b0;
      v.window_valid = 1'b0;
      v.win_valid = '0;
      v.read_valid = '0;
      v.served = '0;
      v.write_valid = '0;
    end

    rin = v;
  end

  always_ff @(posedge clk) r <= rin;

  // CURRENT ROW REGISTERS
  pkx_gated_register #(
    .WIDTH (COLUMN_CODE_BITS)
  ) u_row_held (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (beat_valid),
    .d       (beat_codes),
    .q       (row_held)
  );

  pkx_gated_register #(
    .WIDTH (COLUMN_CODE_BITS)
  ) u_row_current (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (r.row_valid),
    .d       (row_held),
    .q       (row_current)
  );

  // WINDOW REGISTERS
  pkx_gated_register #(
    .WIDTH ($bits(window_t))
  ) u_window_north (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (r.window_valid),
    .d       (window_in[0]),
    .q       (window[0])
  );

  pkx_gated_register #(
    .WIDTH ($bits(window_t))
  ) u_window_south (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (r.window_valid),
    .d       (window_in[1]),
    .q       (window[1])
  );

  // STATE MACROS
  pkx_state_ram u_state_ram_north_0 (
    .clk          (clk),
    .read_enable  (r.read_valid[0]),
    .read_group   (r.read_group[0]),
    .read_data    (macro_data[0][STATE_MACRO_BITS-1:0]),
    .write_enable (r.write_valid[0]),
    .write_group  (r.write_group[0]),
    .write_data   (r.write_data[0][STATE_MACRO_BITS-1:0])
  );

  pkx_state_ram u_state_ram_north_1 (
    .clk          (clk),
    .read_enable  (r.read_valid[0]),
    .read_group   (r.read_group[0]),
    .read_data    (macro_data[0][STATE_BITS-1:STATE_MACRO_BITS]),
    .write_enable (r.write_valid[0]),
    .write_group  (r.write_group[0]),
    .write_data   (r.write_data[0][STATE_BITS-1:STATE_MACRO_BITS])
  );

  pkx_state_ram u_state_ram_south_0 (
    .clk          (clk),
    .read_enable  (r.read_valid[1]),
    .read_group   (r.read_group[1]),
    .read_data    (macro_data[1][STATE_MACRO_BITS-1:0]),
    .write_enable (r.write_valid[1]),
    .write_group  (r.write_group[1]),
    .write_data   (r.write_data[1][STATE_MACRO_BITS-1:0])
  );

  pkx_state_ram u_state_ram_south_1 (
    .clk          (clk),
    .read_enable  (r.read_valid[1]),
    .read_group   (r.read_group[1]),
    .read_data    (macro_data[1][STATE_BITS-1:STATE_MACRO_BITS]),
    .write_enable (r.write_valid[1]),
    .write_group  (r.write_group[1]),
    .write_data   (r.write_data[1][STATE_BITS-1:STATE_MACRO_BITS])
  );

  // OUTPUTS
  // The drain registers the served flags beside its return multiplexer, so
  // they leave a cycle ahead of the data.
  assign drain_served = r.served[1];
  assign drain_data = r.read_data;
  assign tile_rst_n = r.tile_reset_n;
  assign win_valid = r.win_valid;
  assign st_rd_data = r.read_data;
  assign cfg_limits = r.limits;

  for (genvar tile = 0; tile < 2; tile++) begin : g_window_outputs
    assign win_first[tile] = window[tile].first;
    assign win_tag[tile] = window[tile].tag;
    assign win_group[tile] = window[tile].group;
    assign win_row[tile] = window[tile].row;
    assign win_data[tile] = window[tile].data;
  end

endmodule
