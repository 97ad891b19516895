// Arundo-PKX top level: feeder, line buffers, spine, eight tiles, drain and registers.
module pkx_top
  import pkx_pkg::*;
  import pkx_top_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  s_axil_aclk,
  input  logic                                  s_axil_aresetn,

  // PIXEL INPUT
  input  logic                                  pix_valid,
  input  logic [PIXELS_PER_BEAT*PIXEL_BITS-1:0] pix_data,
  input  logic                                  pix_sop,
  input  logic                                  pix_sor,
  input  logic                                  pix_eop,

  // RESULT STREAM
  output logic                                  m_axis_tvalid,
  input  logic                                  m_axis_tready,
  output logic [BEAT_BITS-1:0]                  m_axis_tdata,
  output logic                                  m_axis_tlast,
  output logic                                  m_axis_tuser,

  // REGISTER PORT
  input  logic                                  s_axil_awvalid,
  output logic                                  s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                            s_axil_awaddr,  // bits 1 and 0 ignored
  input  logic [2:0]                            s_axil_awprot,  // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                  s_axil_wvalid,
  output logic                                  s_axil_wready,
  input  logic [31:0]                           s_axil_wdata,
  input  logic [3:0]                            s_axil_wstrb,
  output logic                                  s_axil_bvalid,
  input  logic                                  s_axil_bready,
  output logic [1:0]                            s_axil_bresp,
  input  logic                                  s_axil_arvalid,
  output logic                                  s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                            s_axil_araddr,  // bits 1 and 0 ignored
  input  logic [2:0]                            s_axil_arprot,  // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                  s_axil_rvalid,
  input  logic                                  s_axil_rready,
  output logic [31:0]                           s_axil_rdata,
  output logic [1:0]                            s_axil_rresp,

  // SCAN
  input  logic                                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]                scan_in,        // top chains unread until stitching
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]                scan_out
);

  typedef struct packed {
    logic        reset_n;  // core reset entry register
    logic [31:0] limits;   // shadow copy for the running profile
  } top_t;

  top_t r;
  top_t rin;

  // FEEDER
  logic                          beat_valid;
  logic [GROUP_BITS-1:0]         beat_group;
  logic [WINDOW_ROWS-1:0]        beat_write;
  logic [BEAT_CODE_BITS-1:0]     beat_codes;
  logic                          issue_valid;
  logic                          issue_tag;
  logic                          window_valid;
  logic                          window_first;
  logic                          window_tag;
  logic [GROUP_BITS-1:0]         window_group;
  logic [ROW_BITS-1:0]           window_row;
  logic [WINDOW_ROWS-1:0]        window_newest;
  logic [1:0]                    end_valid;
  logic [1:0]                    end_tag;
  logic [1:0]                    end_errored;
  logic [1:0]                    error_count;

  // LINE BUFFERS
  logic [WINDOW_ROWS-1:0][BEAT_CODE_BITS-1:0] buffer_codes;
  logic [SPINE_COLUMNS-1:0][WINDOW_ROWS-1:0][COLUMN_CODE_BITS-1:0] column_buffer_codes;

  // TILES
  logic [TILES-1:0]                  tile_rst_n;
  logic [TILES-1:0]                  win_valid;
  logic [TILES-1:0]                  win_first;
  logic [TILES-1:0]                  win_tag;
  logic [TILES-1:0][GROUP_BITS-1:0]  win_group;
  logic [TILES-1:0][ROW_BITS-1:0]    win_row;
  logic [TILES-1:0][WINDOW_BITS-1:0] win_data;
  logic [TILES-1:0]                  st_rd_valid;
  logic [TILES-1:0][GROUP_BITS-1:0]  st_rd_group;
  logic [TILES-1:0][STATE_BITS-1:0]  st_rd_data;
  logic [TILES-1:0]                  st_wr_valid;
  logic [TILES-1:0][GROUP_BITS-1:0]  st_wr_group;
  logic [TILES-1:0][STATE_BITS-1:0]  st_wr_data;
  logic [TILES-1:0][31:0]            cfg_limits;

  // The tiles run in lockstep, so only the write tag of tile 0 is read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES-1:0]                        st_wr_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TILES-1:0][TILE_SCAN_CHAINS-1:0]  tile_scan_out;

  // RECORDS AND DRAIN
  logic                                    landed_valid;
  logic [GROUP_BITS-1:0]                   landed_group;
  logic                                    complete_valid;
  logic                                    complete_tag;
  logic [1:0][GROUPS-1:0]                  record;
  logic [SPINE_COLUMNS-1:0]                drain_read_column;
  logic [GROUP_BITS-1:0]                   drain_read_group;
  logic [SPINE_COLUMNS-1:0]                drain_served;
  logic [SPINE_COLUMNS-1:0][BEAT_BITS-1:0] drain_data;
  logic [1:0]                              drop_count;
  logic                                    overrun;

  // REGISTERS AND STATUS
  logic [STATUS_BITS-1:0]  status_clear;
  logic [31:0]             limits;
  logic [STATUS_BITS-1:0]  status;
  logic [COUNTER_BITS-1:0] profiles;
  logic [COUNTER_BITS-1:0] errors;
  logic [COUNTER_BITS-1:0] drops;
  logic [COUNTER_BITS-1:0] overruns;

  always_comb begin
    top_t v;
    v = r;

    v.reset_n = rst_n;

    // LIMITS SHADOW
    // Taken as the first window of the first center row enters the spine.
    // The last windows of the previous profile have left the lanes by then.
    if (window_valid && window_first && window_group == '0) begin
      v.limits = limits;
    end

    rin = v;
  end

  always_ff @(posedge clk) r <= rin;

  // FEEDER
  pkx_feeder u_feeder (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_rst_n    (r.reset_n),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_sop       (pix_sop),
    .pix_sor       (pix_sor),
    .pix_eop       (pix_eop),
    .beat_valid    (beat_valid),
    .beat_group    (beat_group),
    .beat_write    (beat_write),
    .beat_codes    (beat_codes),
    .issue_valid   (issue_valid),
    .issue_tag     (issue_tag),
    .window_valid  (window_valid),
    .window_first  (window_first),
    .window_tag    (window_tag),
    .window_group  (window_group),
    .window_row    (window_row),
    .window_newest (window_newest),
    .end_valid     (end_valid),
    .end_tag       (end_tag),
    .end_errored   (end_errored),
    .error_count   (error_count)
  );

  // LINE BUFFERS
  for (genvar buffer = 0; buffer < WINDOW_ROWS; buffer++) begin : g_line_buffer
    pkx_line_buffer u_line_buffer (
      .clk        (clk),
      .rst_n      (r.reset_n),
      .scan_en    (scan_en),
      .enable     (beat_valid),
      .write      (beat_write[buffer]),
      .group      (beat_group),
      .write_data (beat_codes),
      .read_data  (buffer_codes[buffer])
    );

    for (genvar column = 0; column < SPINE_COLUMNS; column++) begin : g_column_slice
      assign column_buffer_codes[column][buffer] = buffer_codes[buffer][COLUMN_CODE_BITS*column +: COLUMN_CODE_BITS];
    end
  end

  // SPINE
  pkx_spine_column u_spine_column_0 (
    .clk           (clk),
    .rst_n         (r.reset_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_codes    (beat_codes[COLUMN_CODE_BITS*0 +: COLUMN_CODE_BITS]),
    .buffer_codes  (column_buffer_codes[0]),
    .window_valid  (window_valid),
    .window_first  (window_first),
    .window_tag    (window_tag),
    .window_group  (window_group),
    .window_row    (window_row),
    .window_newest (window_newest),
    .limits        (r.limits),
    .drain_read    (drain_read_column[0]),
    .drain_group   (drain_read_group),
    .drain_served  (drain_served[0]),
    .drain_data    (drain_data[0]),
    .tile_rst_n    (tile_rst_n[1:0]),
    .win_valid     (win_valid[1:0]),
    .win_first     (win_first[1:0]),
    .win_tag       (win_tag[1:0]),
    .win_group     (win_group[1:0]),
    .win_row       (win_row[1:0]),
    .win_data      (win_data[1:0]),
    .st_rd_valid   (st_rd_valid[1:0]),
    .st_rd_group   (st_rd_group[1:0]),
    .st_rd_data    (st_rd_data[1:0]),
    .st_wr_valid   (st_wr_valid[1:0]),
    .st_wr_group   (st_wr_group[1:0]),
    .st_wr_data    (st_wr_data[1:0]),
    .cfg_limits    (cfg_limits[1:0])
  );

  pkx_spine_column u_spine_column_1 (
    .clk           (clk),
    .rst_n         (r.reset_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_codes    (beat_codes[COLUMN_CODE_BITS*1 +: COLUMN_CODE_BITS]),
    .buffer_codes  (column_buffer_codes[1]),
    .window_valid  (window_valid),
    .window_first  (window_first),
    .window_tag    (window_tag),
    .window_group  (window_group),
    .window_row    (window_row),
    .window_newest (window_newest),
    .limits        (r.limits),
    .drain_read    (drain_read_column[1]),
    .drain_group   (drain_read_group),
    .drain_served  (drain_served[1]),
    .drain_data    (drain_data[1]),
    .tile_rst_n    (tile_rst_n[3:2]),
    .win_valid     (win_valid[3:2]),
    .win_first     (win_first[3:2]),
    .win_tag       (win_tag[3:2]),
    .win_group     (win_group[3:2]),
    .win_row       (win_row[3:2]),
    .win_data      (win_data[3:2]),
    .st_rd_valid   (st_rd_valid[3:2]),
    .st_rd_group   (st_rd_group[3:2]),
    .st_rd_data    (st_rd_data[3:2]),
    .st_wr_valid   (st_wr_valid[3:2]),
    .st_wr_group   (st_wr_group[3:2]),
    .st_wr_data    (st_wr_data[3:2]),
    .cfg_limits    (cfg_limits[3:2])
  );

  pkx_spine_column u_spine_column_2 (
    .clk           (clk),
    .rst_n         (r.reset_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_codes    (beat_codes[COLUMN_CODE_BITS*2 +: COLUMN_CODE_BITS]),
    .buffer_codes  (column_buffer_codes[2]),
    .window_valid  (window_valid),
    .window_first  (window_first),
    .window_tag    (window_tag),
    .window_group  (window_group),
    .window_row    (window_row),
    .window_newest (window_newest),
    .limits        (r.limits),
    .drain_read    (drain_read_column[2]),
    .drain_group   (drain_read_group),
    .drain_served  (drain_served[2]),
    .drain_data    (drain_data[2]),
    .tile_rst_n    (tile_rst_n[5:4]),
    .win_valid     (win_valid[5:4]),
    .win_first     (win_first[5:4]),
    .win_tag       (win_tag[5:4]),
    .win_group     (win_group[5:4]),
    .win_row       (win_row[5:4]),
    .win_data      (win_data[5:4]),
    .st_rd_valid   (st_rd_valid[5:4]),
    .st_rd_group   (st_rd_group[5:4]),
    .st_rd_data    (st_rd_data[5:4]),
    .st_wr_valid   (st_wr_valid[5:4]),
    .st_wr_group   (st_wr_group[5:4]),
    .st_wr_data    (st_wr_data[5:4]),
    .cfg_limits    (cfg_limits[5:4])
  );

  pkx_spine_column u_spine_column_3 (
    .clk           (clk),
    .rst_n         (r.reset_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_codes    (beat_codes[COLUMN_CODE_BITS*3 +: COLUMN_CODE_BITS]),
    .buffer_codes  (column_buffer_codes[3]),
    .window_valid  (window_valid),
    .window_first  (window_first),
    .window_tag    (window_tag),
    .window_group  (window_group),
    .window_row    (window_row),
    .window_newest (window_newest),
    .limits        (r.limits),
    .drain_read    (drain_read_column[3]),
    .drain_group   (drain_read_group),
    .drain_served  (drain_served[3]),
    .drain_data    (drain_data[3]),
    .tile_rst_n    (tile_rst_n[7:6]),
    .win_valid     (win_valid[7:6]),
    .win_first     (win_first[7:6]),
    .win_tag       (win_tag[7:6]),
    .win_group     (win_group[7:6]),
    .win_row       (win_row[7:6]),
    .win_data      (win_data[7:6]),
    .st_rd_valid   (st_rd_valid[7:6]),
    .st_rd_group   (st_rd_group[7:6]),
    .st_rd_data    (st_rd_data[7:6]),
    .st_wr_valid   (st_wr_valid[7:6]),
    .st_wr_group   (st_wr_group[7:6]),
    .st_wr_data    (st_wr_data[7:6]),
    .cfg_limits    (cfg_limits[7:6])
  );

  // TILES
  pkx_tile u_tile_0 (
    .clk         (clk),
    .rst_n       (tile_rst_n[0]),
    .win_valid   (win_valid[0]),
    .win_first   (win_first[0]),
    .win_tag     (win_tag[0]),
    .win_group   (win_group[0]),
    .win_row     (win_row[0]),
    .win_data    (win_data[0]),
    .st_rd_valid (st_rd_valid[0]),
    .st_rd_group (st_rd_group[0]),
    .st_rd_data  (st_rd_data[0]),
    .st_wr_valid (st_wr_valid[0]),
    .st_wr_group (st_wr_group[0]),
    .st_wr_tag   (st_wr_tag[0]),
    .st_wr_data  (st_wr_data[0]),
    .cfg_limits  (cfg_limits[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + TILE_SCAN_CHAINS*0 +: TILE_SCAN_CHAINS]),
    .scan_out    (tile_scan_out[0])
  );

  pkx_tile u_tile_1 (
    .clk         (clk),
    .rst_n       (tile_rst_n[1]),
    .win_valid   (win_valid[1]),
    .win_first   (win_first[1]),
    .win_tag     (win_tag[1]),
    .win_group   (win_group[1]),
    .win_row     (win_row[1]),
    .win_data    (win_data[1]),
    .st_rd_valid (st_rd_valid[1]),
    .st_rd_group (st_rd_group[1]),
    .st_rd_data  (st_rd_data[1]),
    .st_wr_valid (st_wr_valid[1]),
    .st_wr_group (st_wr_group[1]),
    .st_wr_tag   (st_wr_tag[1]),
    .st_wr_data  (st_wr_data[1]),
    .cfg_limits  (cfg_limits[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + TILE_SCAN_CHAINS*1 +: TILE_SCAN_CHAINS]),
    .scan_out    (tile_scan_out[1])
  );

  pkx_tile u_tile_2 (
    .clk         (clk),
    .rst_n       (tile_rst_n[2]),
    .win_valid   (win_valid[2]),
    .win_first   (win_first[2]),
    .win_tag     (win_tag[2]),
    .win_group   (win_group[2]),
    .win_row     (win_row[2]),
    .win_data    (win_data[2]),
    .st_rd_valid (st_rd_valid[2]),
    .st_rd_group (st_rd_group[2]),
    .st_rd_data  (st_rd_data[2]),
    .st_wr_valid (st_wr_valid[2]),
    .st_wr_group (st_wr_group[2]),
    .st_wr_tag   (st_wr_tag[2]),
    .st_wr_data  (st_wr_data[2]),
    .cfg_limits  (cfg_limits[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + TILE_SCAN_CHAINS*2 +: TILE_SCAN_CHAINS]),
    .scan_out    (tile_scan_out[2])
  );

  pkx_tile u_tile_3 (
    .clk         (clk),
    .rst_n       (tile_rst_n[3]),
    .win_valid   (win_valid[3]),
    .win_first   (win_first[3]),
    .win_tag     (win_tag[3]),
    .win_group   (win_group[3]),
    .win_row     (win_row[3]),
    .win_data    (win_data[3]),
    .st_rd_valid (st_rd_valid[3]),
    .st_rd_group (st_rd_group[3]),
    .st_rd_data  (st_rd_data[3]),
    .st_wr_valid (st_wr_valid[3]),
    .st_wr_group (st_wr_group[3]),
    .st_wr_tag   (st_wr_tag[3]),
    .st_wr_data  (st_wr_data[3]),
    .cfg_limits  (cfg_limits[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + TILE_SCAN_CHAINS*3 +: TILE_SCAN_CHAINS]),
    .scan_out    (tile_scan_out[3])
  );

  pkx_tile u_tile_4 (
    .clk         (clk),
    .rst_n       (tile_rst_n[4]),
    .win_valid   (win_valid[4]),
    .win_first   (win_first[4]),
    .win_tag     (win_tag[4]),
    .win_group   (win_group[4]),
    .win_row     (win_row[4]),
    .win_data    (win_data[4]),
    .st_rd_valid (st_rd_valid[4]),
    .st_rd_group (st_rd_group[4]),
    .st_rd_data  (st_rd_data[4]),
    .st_wr_valid (st_wr_valid[4]),
    .st_wr_group (st_wr_group[4]),
    .st_wr_tag   (st_wr_tag[4]),
    .st_wr_data  (st_wr_data[4]),
    .cfg_limits  (cfg_limits[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + TILE_SCAN_CHAINS*4 +: TILE_SCAN_CHAINS]),
    .scan_out    (tile_scan_out[4])
  );

  pkx_tile u_tile_5 (
    .clk         (clk),
    .rst_n       (tile_rst_n[5]),
    .win_valid   (win_valid[5]),
    .win_first   (win_first[5]),
    .win_tag     (win_tag[5]),
    .win_group   (win_group[5]),
    .win_row     (win_row[5]),
    .win_data    (win_data[5]),
    .st_rd_valid (st_rd_valid[5]),
    .st_rd_group (st_rd_group[5]),
    .st_rd_data  (st_rd_data[5]),
    .st_wr_valid (st_wr_valid[5]),
    .st_wr_group (st_wr_group[5]),
    .st_wr_tag   (st_wr_tag[5]),
    .st_wr_data  (st_wr_data[5]),
    .cfg_limits  (cfg_limits[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + TILE_SCAN_CHAINS*5 +: TILE_SCAN_CHAINS]),
    .scan_out    (tile_scan_out[5])
  );

  pkx_tile u_tile_6 (
    .clk         (clk),
    .rst_n       (tile_rst_n[6]),
    .win_valid   (win_valid[6]),
    .win_first   (win_first[6]),
    .win_tag     (win_tag[6]),
    .win_group   (win_group[6]),
    .win_row     (win_row[6]),
    .win_data    (win_data[6]),
    .st_rd_valid (st_rd_valid[6]),
    .st_rd_group (st_rd_group[6]),
    .st_rd_data  (st_rd_data[6]),
    .st_wr_valid (st_wr_valid[6]),
    .st_wr_group (st_wr_group[6]),
    .st_wr_tag   (st_wr_tag[6]),
    .st_wr_data  (st_wr_data[6]),
    .cfg_limits  (cfg_limits[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + TILE_SCAN_CHAINS*6 +: TILE_SCAN_CHAINS]),
    .scan_out    (tile_scan_out[6])
  );

  pkx_tile u_tile_7 (
    .clk         (clk),
    .rst_n       (tile_rst_n[7]),
    .win_valid   (win_valid[7]),
    .win_first   (win_first[7]),
    .win_tag     (win_tag[7]),
    .win_group   (win_group[7]),
    .win_row     (win_row[7]),
    .win_data    (win_data[7]),
    .st_rd_valid (st_rd_valid[7]),
    .st_rd_group (st_rd_group[7]),
    .st_rd_data  (st_rd_data[7]),
    .st_wr_valid (st_wr_valid[7]),
    .st_wr_group (st_wr_group[7]),
    .st_wr_tag   (st_wr_tag[7]),
    .st_wr_data  (st_wr_data[7]),
    .cfg_limits  (cfg_limits[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + TILE_SCAN_CHAINS*7 +: TILE_SCAN_CHAINS]),
    .scan_out    (tile_scan_out[7])
  );

  // RECORDS
  pkx_records u_records (
    .clk            (clk),
    .rst_n          (r.reset_n),
    .issue_valid    (issue_valid),
    .issue_tag      (issue_tag),
    .end_valid      (end_valid),
    .end_tag        (end_tag),
    .write_valid    (st_wr_valid[0]),
    .write_tag      (st_wr_tag[0]),
    .write_group    (st_wr_group[0]),
    .landed_valid   (landed_valid),
    .landed_group   (landed_group),
    .complete_valid (complete_valid),
    .complete_tag   (complete_tag),
    .record         (record)
  );

  // DRAIN
  pkx_drain u_drain (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_rst_n     (r.reset_n),
    .scan_en        (scan_en),
    .end_valid      (end_valid),
    .end_tag        (end_tag),
    .end_errored    (end_errored),
    .complete_valid (complete_valid),
    .complete_tag   (complete_tag),
    .record         (record),
    .landed_valid   (landed_valid),
    .landed_group   (landed_group),
    .read_column    (drain_read_column),
    .read_group     (drain_read_group),
    .column_served  (drain_served),
    .column_data    (drain_data),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .drop_count     (drop_count),
    .overrun        (overrun)
  );

  // STATUS
  pkx_status u_status (
    .clk         (clk),
    .rst_n       (r.reset_n),
    .error_count (error_count),
    .end_valid   (end_valid),
    .drop_count  (drop_count),
    .overrun     (overrun),
    .clear       (status_clear),
    .status      (status),
    .profiles    (profiles),
    .errors      (errors),
    .drops       (drops),
    .overruns    (overruns)
  );

  // REGISTERS
  pkx_registers u_registers (
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .scan_en        (scan_en),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr[7:2]),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr[7:2]),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .core_rst_n     (r.reset_n),
    .status         (status),
    .profiles       (profiles),
    .errors         (errors),
    .drops          (drops),
    .overruns       (overruns),
    .status_clear   (status_clear),
    .limits         (limits)
  );

  // SCAN
  // The top's own chains are stitched after placement. Until then their
  // outputs are tied low and their inputs are unread.
  assign scan_out = {tile_scan_out, {TOP_SCAN_CHAINS{1'b0}}};

endmodule
