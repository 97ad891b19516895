// Self-checking testbench of one tile at its own ports, driven by tests/cases/tile_*.hex.
module pkx_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CASE MEMORY
  // A record is {codes as on win_data, LIMITS[31:0], row[9:0], group[5:0],
  // last, tag, first, idle cycles before the window[7:0]}, as tile_cases()
  // of model/gen_cases.py packs it.
  localparam int WINDOWS = 4096;
  localparam int FIELD_BITS = 72;
  localparam int RECORD_BITS = FIELD_BITS + pkx_pkg::WINDOW_BITS;

  // TILE TIMING
  localparam longint READ_CYCLES = 11;   // window on win_* to its read request
  localparam longint DATA_CYCLES = 3;    // read request to the word on st_rd_data
  localparam longint WRITE_CYCLES = 16;  // window on win_* to its write request
  localparam int RESET_CYCLES = 16;
  localparam longint WATCHDOG_CYCLES = 20000;

  // PORTS
  logic                                      clk = 1'b0;
  logic                                      rst_n = 1'b0;
  logic                                      win_valid = 1'b0;
  logic                                      win_first = 1'b0;
  logic                                      win_tag = 1'b0;
  logic [pkx_pkg::GROUP_BITS-1:0]            win_group = '0;
  logic [pkx_pkg::ROW_BITS-1:0]              win_row = '0;
  logic [pkx_pkg::WINDOW_BITS-1:0]           win_data = '0;
  logic                                      st_rd_valid;
  logic [pkx_pkg::GROUP_BITS-1:0]            st_rd_group;
  logic [pkx_pkg::STATE_BITS-1:0]            st_rd_data = '0;
  logic                                      st_wr_valid;
  logic [pkx_pkg::GROUP_BITS-1:0]            st_wr_group;
  logic                                      st_wr_tag;
  logic [pkx_pkg::STATE_BITS-1:0]            st_wr_data;
  logic [31:0]                               cfg_limits = 32'h60C01020;
  logic                                      scan_en = 1'b0;
  logic [pkx_pkg::TILE_SCAN_CHAINS-1:0]      scan_in = '0;
  logic [pkx_pkg::TILE_SCAN_CHAINS-1:0]      scan_out;

  pkx_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .win_valid   (win_valid),
    .win_first   (win_first),
    .win_tag     (win_tag),
    .win_group   (win_group),
    .win_row     (win_row),
    .win_data    (win_data),
    .st_rd_valid (st_rd_valid),
    .st_rd_group (st_rd_group),
    .st_rd_data  (st_rd_data),
    .st_wr_valid (st_wr_valid),
    .st_wr_group (st_wr_group),
    .st_wr_tag   (st_wr_tag),
    .st_wr_data  (st_wr_data),
    .cfg_limits  (cfg_limits),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCK
  real    period_ns = 1.0;
  longint cycle = 0;
  bit     clocks_on = 1'b0;
  string  test_name = "";

  initial begin
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cycle = cycle + 1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // FAILURE AND RANDOM NUMBERS
  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
    $finish;
  endfunction

  int unsigned random_state = 32'h7117A5C3;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Codes of idle cycles stay at or below 159, like those of the cases.
  function automatic logic [pkx_pkg::WINDOW_BITS-1:0] idle_codes();
    logic [pkx_pkg::WINDOW_BITS-1:0] codes;
    for (int i = 0; i < pkx_pkg::WINDOW_BITS / 8; i++) codes[8 * i +: 8] = 8'(next_random() % 160);
    return codes;
  endfunction

  // CASES
  logic [RECORD_BITS-1:0]             record_word [WINDOWS];
  logic [pkx_pkg::STATE_BITS-1:0]     expected_word [WINDOWS];
  int                                 record_total = 0;

  function automatic int record_idle(int n);
    return int'(record_word[n][7:0]);
  endfunction

  function automatic bit record_first(int n);
    return record_word[n][8];
  endfunction

  function automatic bit record_tag(int n);
    return record_word[n][9];
  endfunction

  function automatic bit record_last(int n);
    return record_word[n][10];
  endfunction

  function automatic logic [pkx_pkg::GROUP_BITS-1:0] record_group(int n);
    return record_word[n][16 +: pkx_pkg::GROUP_BITS];
  endfunction

  function automatic logic [pkx_pkg::ROW_BITS-1:0] record_row(int n);
    return record_word[n][24 +: pkx_pkg::ROW_BITS];
  endfunction

  function automatic logic [31:0] record_limits(int n);
    return record_word[n][40 +: 32];
  endfunction

  function automatic logic [pkx_pkg::WINDOW_BITS-1:0] record_codes(int n);
    return record_word[n][FIELD_BITS +: pkx_pkg::WINDOW_BITS];
  endfunction

  task automatic load_cases();
    $readmemh("tests/cases/tile_windows.hex", record_word);
    $readmemh("tests/cases/tile_words.hex", expected_word);
    while (record_total < WINDOWS && record_word[record_total][10] !== 1'b1) begin
      if ($isunknown(record_word[record_total]) || $isunknown(expected_word[record_total])) begin
        fail($sformatf("tile case %0d is missing or unreadable", record_total));
      end
      record_total++;
    end
    if (record_total == WINDOWS) fail("tile case table has no last window");
    record_total++;
    $display("cases: %0d windows", record_total);
  endtask

  // EXPECTED REQUESTS
  // Each driven window books its read request, the cycle its stored word
  // is due on st_rd_data, and its write request, by cycle.
  int     read_due [longint];
  int     data_due [longint];
  int     write_due [longint];
  int     writes_checked = 0;
  int     reads_checked = 0;
  longint last_window_cycle = -1;

  function automatic void book(int n, longint at);
    if (!record_first(n)) begin
      read_due[at + READ_CYCLES] = n;
      data_due[at + READ_CYCLES + DATA_CYCLES] = n;
    end
    write_due[at + WRITE_CYCLES] = n;
    last_window_cycle = at;
  endfunction

  // STATE MEMORY AND MONITOR
  // Outputs are sampled and st_rd_data driven at the falling edge, half a
  // cycle after the tile's registers change. A word is read back at the
  // earliest 64 windows after its write, so the write is stored at once.
  logic [pkx_pkg::STATE_BITS-1:0] memory [pkx_pkg::GROUPS];
  bit                             checks_on = 1'b0;

  function automatic void check_outputs();
    int n;
    logic [pkx_pkg::STATE_BITS-1:0] expected;

    // READ REQUESTS
    if (read_due.exists(cycle)) begin
      n = read_due[cycle];
      if (st_rd_valid !== 1'b1) fail($sformatf("window %0d has no read request %0d cycles after it", n, READ_CYCLES));
      if (st_rd_group !== record_group(n)) fail($sformatf("window %0d reads group %0d, expected %0d", n, st_rd_group, record_group(n)));
      reads_checked++;
      read_due.delete(cycle);
    end else if (st_rd_valid !== 1'b0) fail("st_rd_valid is high with no read due");

    // WRITE REQUESTS
    if (write_due.exists(cycle)) begin
      n = write_due[cycle];
      expected = expected_word[n];
      if (st_wr_valid !== 1'b1) fail($sformatf("window %0d has no write request %0d cycles after it", n, WRITE_CYCLES));
      if (st_wr_group !== record_group(n) || st_wr_tag !== record_tag(n)) begin
        fail($sformatf("window %0d writes group %0d tag %0d, expected group %0d tag %0d", n, st_wr_group, st_wr_tag,
                       record_group(n), record_tag(n)));
      end
      for (int lane = 0; lane < pkx_pkg::LANES; lane++) begin
        if (st_wr_data[32 * lane +: 32] !== expected[32 * lane +: 32]) begin
          fail($sformatf("window %0d (row %0d group %0d) lane %0d: expected %08x (LIMITS %08x), got %08x", n, record_row(n),
                         record_group(n), lane, expected[32 * lane +: 32], record_limits(n), st_wr_data[32 * lane +: 32]));
          return;
        end
      end
      memory[st_wr_group] = st_wr_data;
      writes_checked++;
      write_due.delete(cycle);
    end else if (st_wr_valid !== 1'b0) fail("st_wr_valid is high with no write due");
  endfunction

  // The stored word appears only in its cycle, and junk in every other.
  always begin
    @(negedge clk);
    if (checks_on) check_outputs();
    if (data_due.exists(cycle)) begin
      st_rd_data = memory[record_group(data_due[cycle])];
      data_due.delete(cycle);
    end else begin
      st_rd_data = {4{next_random()}};
    end
    if (cycle > WATCHDOG_CYCLES) fail("watchdog: the run did not finish");
  end

  // WINDOW DRIVER
  task automatic idle_cycle();
    @(negedge clk);
    win_valid = 1'b0;
    win_first = 1'(next_random());
    win_tag = 1'(next_random());
    win_group = pkx_pkg::GROUP_BITS'(next_random());
    win_row = pkx_pkg::ROW_BITS'(next_random());
    win_data = idle_codes();
  endtask

  task automatic drive_windows();
    for (int n = 0; n < record_total; n++) begin
      repeat (record_idle(n)) idle_cycle();
      @(negedge clk);
      cfg_limits = record_limits(n);
      win_valid = 1'b1;
      win_first = record_first(n);
      win_tag = record_tag(n);
      win_group = record_group(n);
      win_row = record_row(n);
      win_data = record_codes(n);
      book(n, cycle);
    end
    idle_cycle();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "windows";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (test_name != "windows") fail({"unknown test ", test_name});
    for (int g = 0; g < pkx_pkg::GROUPS; g++) memory[g] = '0;
    load_cases();
    clocks_on = 1'b1;

    // RESET
    repeat (RESET_CYCLES) idle_cycle();
    rst_n = 1'b1;
    checks_on = 1'b1;

    drive_windows();
    while (cycle <= last_window_cycle + WRITE_CYCLES + 4) idle_cycle();
    if (writes_checked != record_total) fail($sformatf("%0d writes checked for %0d windows", writes_checked, record_total));
    if (read_due.size() != 0 || write_due.size() != 0) fail("requests still due after the last window");
    $display("%0d windows: %0d writes and %0d reads checked", record_total, writes_checked, reads_checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
