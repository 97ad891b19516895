// Self-checking top-level testbench, driven by the cases in tests/cases.
module pkx_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CASE MEMORY SIZES
  localparam int IMAGE_BEATS = 256 * 64;
  localparam int PACKET_BEATS = 128 * 256;
  localparam int RECORDS = 4096;
  localparam int PROFILES = 256;
  localparam int PARAMETERS = 64;

  // REGISTER MAP
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONFIG = 8'h04;
  localparam logic [7:0] LIMITS = 8'h08;
  localparam logic [7:0] STATUS = 8'h0C;
  localparam logic [7:0] PROFILE_COUNT = 8'h10;
  localparam logic [7:0] ERROR_COUNT = 8'h14;
  localparam logic [7:0] DROP_COUNT = 8'h18;
  localparam logic [7:0] OVERRUN_COUNT = 8'h1C;
  localparam logic [31:0] ID_VALUE = 32'h504B5801;
  localparam logic [31:0] CONFIG_VALUE = {16'd2048, 8'd8, 8'(pkx_pkg::WINDOW_ROWS)};
  localparam logic [31:0] LIMITS_RESET = 32'h60C01020;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // RUN LIMITS
  // A packet may lose no beat to a tready-low time of TOLERATED_STALL cycles
  // (51 at W = 5). A profile that follows with no gap first writes group 63
  // (W-1)*64 + 63 cycles after its first beat, the drain sends that group from
  // beat 252, and 16 cycles are kept for the drain's read pipeline.
  localparam int TOLERATED_STALL = (pkx_pkg::WINDOW_ROWS - 1) * 64 + 63 - 252 - 16;
  localparam int OVERRUN_STALL = TOLERATED_STALL + 256;  // sure to cost beats when a profile follows
  localparam longint WATCHDOG_CYCLES = 100000;
  localparam longint WATCHDOG_IDLE = 4000;

  // PROFILE FATES
  localparam int FATE_OPEN = 0;
  localparam int FATE_PENDING = 1;
  localparam int FATE_AWAITING = 2;
  localparam int FATE_CHECKED = 3;
  localparam int FATE_DROPPED = 4;
  localparam int FATE_LOST = 5;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axil_aclk = 1'b0;
  logic         s_axil_aresetn = 1'b0;
  logic         pix_valid = 1'b0;
  logic [319:0] pix_data = '0;
  logic         pix_sop = 1'b0;
  logic         pix_sor = 1'b0;
  logic         pix_eop = 1'b0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr = '0;
  logic [2:0]   s_axil_awprot = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr = '0;
  logic [2:0]   s_axil_arprot = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         scan_en = 1'b0;
  logic [77:0]  scan_in = '0;
  logic [77:0]  scan_out;

  pkx_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_sop        (pix_sop),
    .pix_sor        (pix_sor),
    .pix_eop        (pix_eop),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  real    period_ns = 1.0;
  real    quarter_ns = 0.25;
  real    eighth_ns = 0.125;
  longint cycle = 0;
  bit     clocks_on = 1'b0;
  string  test_name = "";

  initial begin
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      s_axil_aclk = ~s_axil_aclk;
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

  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // CASES
  logic [319:0] image_beat [IMAGE_BEATS];
  logic [255:0] packet_beat [PACKET_BEATS];
  logic [63:0]  record_word [RECORDS];      // fields as in Record.word() of model/gen_cases.py
  logic [191:0] profile_word [PROFILES];    // fields as in build() of model/gen_cases.py
  logic [31:0]  parameter_word [PARAMETERS];
  int           record_total = 0;
  int           profile_total = 0;
  int           profile_first_record [PROFILES];
  int           copy_profile_of [RECORDS];
  int           end_profile_of [RECORDS];

  function automatic int record_count(int r);
    return int'(record_word[r][23:16]);
  endfunction

  function automatic bit profile_errored(int p);
    return profile_word[p][33];
  endfunction

  function automatic bit profile_abandoned(int p);
    return profile_word[p][34];
  endfunction

  function automatic bit profile_zeros(int p);
    return profile_word[p][35];
  endfunction

  function automatic int profile_alternatives(int p);
    return int'(profile_word[p][47:40]);
  endfunction

  function automatic logic [31:0] alternative_limits(int p, int a);
    return profile_word[p][64 + 48 * a +: 32];
  endfunction

  function automatic int alternative_packet(int p, int a);
    return int'(profile_word[p][96 + 48 * a +: 16]);
  endfunction

  task automatic load_cases();
    int sop_count = 0;
    $readmemh("tests/cases/images.hex", image_beat);
    $readmemh("tests/cases/packets.hex", packet_beat);
    $readmemh({"tests/cases/", test_name, "_records.hex"}, record_word);
    $readmemh({"tests/cases/", test_name, "_profiles.hex"}, profile_word);
    $readmemh({"tests/cases/", test_name, "_parameters.hex"}, parameter_word);

    // RECORD TABLE
    while (record_total < RECORDS && record_word[record_total][35] !== 1'b1) record_total++;
    if (record_total == RECORDS) fail("record table has no last record");
    record_total++;
    for (int r = 0; r < RECORDS; r++) begin
      copy_profile_of[r] = -1;
      end_profile_of[r] = -1;
    end
    for (int r = 0; r < record_total; r++) begin
      if (record_word[r][30] && record_count(r) > int'(record_word[r][63:52])) begin
        profile_first_record[sop_count] = r;
        sop_count++;
      end
    end

    // PROFILE TABLE
    while (profile_total < PROFILES && profile_word[profile_total][36] !== 1'b1) profile_total++;
    if (profile_total == PROFILES) fail("profile table has no last entry");
    if (profile_total != sop_count) fail($sformatf("profile table has %0d profiles, records start %0d", profile_total, sop_count));
    for (int p = 0; p < profile_total; p++) begin
      if (profile_word[p][15:0] != 16'hFFFF) copy_profile_of[int'(profile_word[p][15:0])] = p;
      if (profile_word[p][31:16] != 16'hFFFF) end_profile_of[int'(profile_word[p][31:16])] = p;
    end
    $display("cases: %0d records, %0d profiles", record_total, profile_total);
  endtask

  // EXPECTED REGISTER STATE
  int          expected_profiles = 0;
  int          expected_errors = 0;
  int          expected_drops = 0;
  int          expected_overruns = 0;
  bit          expected_protocol = 1'b0;
  bit          expected_overrun = 1'b0;
  bit          expected_drop = 1'b0;
  logic [31:0] limits_now = LIMITS_RESET;
  longint      limits_event_cycle [$];
  logic [31:0] limits_event_value [$];
  logic [31:0] possible [$];

  function automatic void limits_event(longint at, logic [31:0] value);
    int position = limits_event_cycle.size();
    while (position > 0 && limits_event_cycle[position - 1] > at) position--;
    limits_event_cycle.insert(position, at);
    limits_event_value.insert(position, value);
    limits_now = value;
  endfunction

  // A write whose bvalid rises before the copy beat applies, one 64 or more
  // cycles after it does not, and any in between may.
  function automatic void compute_possible(longint copy_cycle);
    logic [31:0] in_force = LIMITS_RESET;
    possible.delete();
    foreach (limits_event_cycle[i]) if (limits_event_cycle[i] < copy_cycle) in_force = limits_event_value[i];
    possible.push_back(in_force);
    foreach (limits_event_cycle[i]) begin
      if (limits_event_cycle[i] >= copy_cycle && limits_event_cycle[i] < copy_cycle + 64) possible.push_back(limits_event_value[i]);
    end
  endfunction

  // PROFILE TRACKING
  longint record_first_cycle [RECORDS];
  longint record_last_cycle [RECORDS];
  longint profile_copy_cycle [PROFILES];
  longint profile_end_cycle [PROFILES];
  int     profile_fate [PROFILES];
  int     pending = -1;
  int     awaiting [$];
  longint last_packet_end = -1;

  initial begin
    for (int r = 0; r < RECORDS; r++) begin
      record_first_cycle[r] = -1;
      record_last_cycle[r] = -1;
    end
    for (int p = 0; p < PROFILES; p++) begin
      profile_copy_cycle[p] = -1;
      profile_end_cycle[p] = -1;
      profile_fate[p] = FATE_OPEN;
    end
  end

  function automatic void profile_ended(int p, longint at);
    profile_end_cycle[p] = at;
    if (profile_abandoned(p)) return;
    if (pending < 0) begin
      if (at <= last_packet_end) fail($sformatf("profile %0d ended %0d cycles before the last beat of the previous packet, where the drop is free", p, last_packet_end - at));
      pending = p;
      profile_fate[p] = FATE_PENDING;
    end else begin
      awaiting.push_back(p);
      profile_fate[p] = FATE_AWAITING;
    end
  endfunction

  // PACKET CHECKER
  int          packet_profile = -1;
  int          packet_beats = 0;
  int          packet_missed = 0;
  bit          packet_match [2];
  longint      packet_first_cycle = 0;
  bit          packet_ready_low = 1'b0;
  int          stall_count = 0;
  int          packets_done = 0;
  longint      first_drain_cycles = -1;

  function automatic void start_packet(longint at);
    int p = pending;
    bit found;
    if (p < 0) fail("m_axis beat with no packet expected");
    packet_profile = p;
    packet_beats = 0;
    packet_missed = 0;
    packet_first_cycle = at;
    packet_ready_low = 1'b0;
    packet_match[0] = 1'b0;
    packet_match[1] = 1'b0;
    if (profile_errored(p) || profile_zeros(p)) return;
    compute_possible(profile_copy_cycle[p]);
    foreach (possible[i]) begin
      found = 1'b0;
      for (int a = 0; a < profile_alternatives(p); a++) begin
        if (alternative_limits(p, a) == possible[i]) begin
          packet_match[a] = 1'b1;
          found = 1'b1;
        end
      end
      if (!found) fail($sformatf("profile %0d may use LIMITS %08x, for which the cases hold no packet", p, possible[i]));
    end
  endfunction

  function automatic void check_beat(logic [255:0] data, bit user);
    int p = packet_profile;
    int b = packet_beats;
    logic [255:0] expected;
    bit any = 1'b0;
    if (profile_errored(p)) begin
      if (!user) fail($sformatf("beat %0d of errored profile %0d has tuser low", b, p));
      return;
    end
    if (user) begin
      if (data != '0) fail($sformatf("missed beat %0d of profile %0d carries data %064x", b, p, data));
      packet_missed++;
      return;
    end
    if (profile_zeros(p)) begin
      if (data != '0) fail($sformatf("beat %0d of profile %0d, which has no center row, is %064x", b, p, data));
      return;
    end
    for (int a = 0; a < 2; a++) begin
      if (packet_match[a] && data != packet_beat[alternative_packet(p, a) * 256 + b]) packet_match[a] = 1'b0;
      any |= packet_match[a];
    end
    if (!any) begin
      expected = packet_beat[alternative_packet(p, 0) * 256 + b];
      for (int i = 0; i < 8; i++) begin
        if (data[32 * i +: 32] != expected[32 * i +: 32]) begin
          fail($sformatf("profile %0d beat %0d column %0d: expected %08x (LIMITS %08x), got %08x",
                         p, b, 8 * b + i, expected[32 * i +: 32], alternative_limits(p, 0), data[32 * i +: 32]));
        end
      end
      fail($sformatf("profile %0d beat %0d matches neither LIMITS set in force", p, b));
    end
  endfunction

  function automatic void finish_packet(longint at);
    int p = packet_profile;
    int q;
    string used = "";
    if (packet_missed > 0 && stall_count <= TOLERATED_STALL) begin
      fail($sformatf("profile %0d lost %0d beats after only %0d cycles of tready low", p, packet_missed, stall_count));
    end
    if (!packet_ready_low && at - packet_first_cycle + 1 != 256) begin
      fail($sformatf("profile %0d took %0d cycles with tready high", p, at - packet_first_cycle + 1));
    end
    if (!packet_ready_low && first_drain_cycles < 0) first_drain_cycles = at - packet_first_cycle + 1;
    if (packet_missed > 0 && !profile_errored(p)) begin
      expected_overruns++;
      expected_overrun = 1'b1;
    end
    if (profile_errored(p)) used = "errored, tuser on every beat";
    else if (profile_zeros(p)) used = "no center row, all zero";
    else begin
      for (int a = 0; a < 2; a++) if (packet_match[a]) used = $sformatf("matches LIMITS %08x", alternative_limits(p, a));
    end
    $display("packet %0d: profile %0d %s, 256 beats in cycles %0d to %0d, %0d missed, %0d stalled",
             packets_done, p, used, packet_first_cycle, at, packet_missed, stall_count);
    profile_fate[p] = FATE_CHECKED;
    packets_done++;
    last_packet_end = at;
    foreach (awaiting[i]) begin
      q = awaiting[i];
      if (at - profile_end_cycle[q] < 16) fail($sformatf("profile %0d ended %0d cycles before the last beat of the pending packet, where the drop is free", q, at - profile_end_cycle[q]));
      profile_fate[q] = FATE_DROPPED;
      expected_drops++;
      expected_drop = 1'b1;
      $display("profile %0d: dropped, it ended %0d cycles before the pending packet's last beat", q, at - profile_end_cycle[q]);
    end
    awaiting.delete();
    pending = -1;
    packet_profile = -1;
    stall_count = 0;
  endfunction

  function automatic void beat_received(longint at, logic [255:0] data, bit last, bit user);
    if (packet_profile < 0) start_packet(at);
    check_beat(data, user);
    if (last != (packet_beats == 255)) fail($sformatf("tlast is %0d on beat %0d of profile %0d", last, packet_beats, packet_profile));
    packet_beats++;
    if (last) finish_packet(at);
  endfunction

  // CORE RESET BOOKKEEPING
  int cut_beats = -1;

  function automatic void core_reset_begin();
    if (packet_profile >= 0) begin
      $display("packet of profile %0d: cut by the core reset after %0d beats", packet_profile, packet_beats);
      cut_beats = packet_beats;
      profile_fate[packet_profile] = FATE_LOST;
    end else if (pending >= 0) profile_fate[pending] = FATE_LOST;
    foreach (awaiting[i]) profile_fate[awaiting[i]] = FATE_LOST;
    awaiting.delete();
    pending = -1;
    packet_profile = -1;
    last_packet_end = -1;
    stall_count = 0;
    expected_profiles = 0;
    expected_errors = 0;
    expected_drops = 0;
    expected_overruns = 0;
    expected_protocol = 1'b0;
    expected_overrun = 1'b0;
    expected_drop = 1'b0;
  endfunction

  task automatic start_core_reset(int cycles);
    rst_n = 1'b0;
    core_reset_begin();
    fork
      begin
        repeat (cycles) @(negedge clk);
        rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_begin();
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // REGISTER RESET BOOKKEEPING
  bit     write_outstanding = 1'b0;
  bit     read_outstanding = 1'b0;
  longint register_reset_cycle = -1;

  function automatic void register_reset_begin(longint at);
    register_reset_cycle = at;
    limits_event(at, LIMITS_RESET);
  endfunction

  // Must be called at an AXI4-Lite tick, where s_axil_aclk is low.
  task automatic start_register_reset(int ticks);
    s_axil_aresetn = 1'b0;
    register_reset_begin(cycle + 1);
    fork
      begin
        repeat (ticks) begin
          do @(negedge clk); while (s_axil_aclk);
        end
        s_axil_aresetn = 1'b1;
      end
    join_none
  endtask

  task automatic register_reset(int ticks);
    do @(negedge clk); while (s_axil_aclk);
    s_axil_aresetn = 1'b0;
    register_reset_begin(cycle + 1);
    repeat (ticks) begin
      do @(negedge clk); while (s_axil_aclk);
    end
    s_axil_aresetn = 1'b1;
  endtask

  // PIXEL DRIVER
  longint last_progress = 0;
  int     holds_reached = 0;
  int     holds_released = 0;
  bit     driver_waiting = 1'b0;
  bit     driver_done = 1'b0;
  int     driver_record = -1;
  longint beats_driven = 0;

  task automatic idle_slot();
    @(negedge clk);
    pix_valid = 1'b0;
    pix_sop = 1'b0;
    pix_sor = 1'b0;
    pix_eop = 1'b0;
    pix_data = {10{next_random()}};
  endtask

  task automatic drive_records();
    logic [63:0] word;
    int count;
    int reset_cycles;
    int slots;
    int group;
    int p;
    for (int r = 0; r < record_total; r++) begin
      word = record_word[r];
      count = record_count(r);
      reset_cycles = int'(word[63:52]);
      slots = (count > 0) ? count : reset_cycles;
      driver_record = r;

      // HOLD
      if (word[34]) begin
        holds_reached++;
        driver_waiting = 1'b1;
        while (holds_released < holds_reached) idle_slot();
        driver_waiting = 1'b0;
      end
      // A register reset can only start where s_axil_aclk is low, so the
      // pair is lined up on the next rising edge of both clocks.
      if (word[36]) begin
        do idle_slot(); while (!s_axil_aclk);
      end

      // BEATS
      for (int j = 0; j < slots; j++) begin
        if (word[33]) begin
          while (next_random() % 4 == 0) idle_slot();
        end
        @(negedge clk);
        if (j == 0 && reset_cycles > 0) begin
          start_core_reset(reset_cycles);
          if (word[36]) start_register_reset(4);
        end
        if (j < count) begin
          group = (int'(word[29:24]) + j) % 64;
          pix_valid = 1'b1;
          pix_data = image_beat[int'(word[15:0]) * 64 + group];
          pix_sop = word[30] && j == 0;
          pix_sor = word[31] && j == 0;
          pix_eop = word[32] && j == count - 1;
          beats_driven++;
          last_progress = cycle;
          if (j == 0) record_first_cycle[r] = cycle + 1;
          if (j == count - 1) record_last_cycle[r] = cycle + 1;
          if (j == 0 && copy_profile_of[r] >= 0) profile_copy_cycle[copy_profile_of[r]] = cycle + 1;
          p = end_profile_of[r];
          if (p >= 0 && (profile_word[p][32] ? j == 0 : j == count - 1)) profile_ended(p, cycle + 1);
        end else begin
          pix_valid = 1'b0;
          pix_sop = 1'b0;
          pix_sor = 1'b0;
          pix_eop = 1'b0;
        end
      end

      // EVENTS OF THE RECORD
      expected_profiles += int'(word[39:37]);
      expected_errors += int'(word[43:40]);
      if (word[43:40] != 0) expected_protocol = 1'b1;
    end
    idle_slot();
    driver_done = 1'b1;
  endtask

  // RESULT STREAM MONITOR
  bit           checks_on = 1'b0;
  bit           rst_n_sampled = 1'b0;
  int           core_low_edges = 0;
  bit           stream_held = 1'b0;
  logic [255:0] held_data;
  logic         held_last;
  logic         held_user;
  int           ready_mode = 0;  // 0 high, 1 low, 2 random
  int           ready_low_percent = 30;
  int           ready_stall_next_packet = 0;
  int           ready_stall_left = 0;

  // Both monitors sample a quarter period after the falling edge, after the
  // stimulus and resets driven on that edge, so that a beat is never taken
  // in a cycle that a reset claims.
  always begin
    @(negedge clk);
    #(quarter_ns);
    core_low_edges = rst_n_sampled ? 0 : core_low_edges + 1;
    rst_n_sampled = rst_n;
    if (checks_on) begin
      if (core_low_edges >= 2 && m_axis_tvalid) fail("m_axis_tvalid is high in the second cycle of a core reset");
      if (stream_held && core_low_edges == 0) begin
        if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data || m_axis_tlast !== held_last || m_axis_tuser !== held_user) begin
          fail("m_axis beat changed before it was accepted");
        end
      end

      // TREADY
      if (ready_stall_left == 0 && ready_stall_next_packet > 0 && m_axis_tvalid && packet_profile < 0 && rst_n) begin
        ready_stall_left = ready_stall_next_packet;
        ready_stall_next_packet = 0;
      end
      if (ready_stall_left > 0) begin
        m_axis_tready = 1'b0;
        ready_stall_left--;
      end else if (ready_mode == 1) m_axis_tready = 1'b0;
      else if (ready_mode == 2) m_axis_tready = (next_random() % 100) >= ready_low_percent;
      else m_axis_tready = 1'b1;

      // TRANSFER
      if (packet_profile >= 0 && !m_axis_tready) packet_ready_low = 1'b1;
      if (rst_n && m_axis_tvalid && !m_axis_tready) stall_count++;
      stream_held = rst_n && m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_last = m_axis_tlast;
      held_user = m_axis_tuser;
      if (rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
        last_progress = cycle;
        beat_received(cycle + 1, m_axis_tdata, m_axis_tlast, m_axis_tuser);
      end
      if (cycle > WATCHDOG_CYCLES) fail("watchdog: the run did not finish");
      if (cycle - last_progress > WATCHDOG_IDLE) fail($sformatf("watchdog: no beat or register transfer for %0d cycles", WATCHDOG_IDLE));
    end
  end

  // REGISTER PORT MONITOR
  bit          aresetn_sampled = 1'b0;
  int          register_low_edges = 0;
  bit          awready_before = 1'b0;
  bit          response_held = 1'b0;
  logic [1:0]  held_bresp;
  bit          read_held = 1'b0;
  logic [31:0] held_rdata;
  logic [1:0]  held_rresp;

  always begin
    do @(negedge clk); while (s_axil_aclk);
    #(quarter_ns);
    register_low_edges = aresetn_sampled ? 0 : register_low_edges + 1;
    aresetn_sampled = s_axil_aresetn;
    if (register_low_edges > 0) begin
      write_outstanding = 1'b0;
      read_outstanding = 1'b0;
    end
    if (checks_on) begin
      if (register_low_edges >= 2 && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)) begin
        fail("an AXI4-Lite ready or valid output is high in the second cycle of a register reset");
      end
      if (register_low_edges == 0) begin
        if (s_axil_awready !== s_axil_wready) fail("s_axil_awready and s_axil_wready differ");
        if (s_axil_awready && awready_before) fail("s_axil_awready is high for two cycles");
        if (s_axil_bvalid && !write_outstanding) fail("s_axil_bvalid with no write taken");
        if (s_axil_rvalid && !read_outstanding) fail("s_axil_rvalid with no read taken");
        if (response_held && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== held_bresp)) fail("write response changed before bready");
        if (read_held && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== held_rdata || s_axil_rresp !== held_rresp)) begin
          fail("read response changed before rready");
        end
      end
    end
    if (s_axil_bvalid && s_axil_bready || s_axil_rvalid && s_axil_rready) last_progress = cycle;
    awready_before = s_axil_awready;
    response_held = s_axil_aresetn && s_axil_bvalid && !s_axil_bready;
    held_bresp = s_axil_bresp;
    read_held = s_axil_aresetn && s_axil_rvalid && !s_axil_rready;
    held_rdata = s_axil_rdata;
    held_rresp = s_axil_rresp;
  end

  // AXI4-LITE TRANSFERS
  longint last_data_cycle = -1;
  longint last_response_cycle = -1;

  task automatic axil_tick(bit now = 1'b0);
    if (!now) begin
      do @(negedge clk); while (s_axil_aclk);
    end
    #(eighth_ns);
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit completed,
                            input int address_delay = 0, input int data_delay = 0, input int response_delay = 0,
                            input bit now = 1'b0);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_taken = 1'b0;
    int ticks = 0;
    int response_ticks = 0;
    logic [31:0] merged = limits_now;
    completed = 1'b0;
    response = 2'bxx;
    last_data_cycle = -1;
    last_response_cycle = -1;
    for (int i = 0; i < 4; i++) if (strobe[i]) merged[8 * i +: 8] = data[8 * i +: 8];
    forever begin
      axil_tick(now && ticks == 0);
      if (!s_axil_aresetn) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        if (data_done && address[7:2] == LIMITS[7:2] && !response_taken) limits_event(last_data_cycle, merged);
        return;
      end
      if (response_taken) begin
        s_axil_bready = 1'b0;
        write_outstanding = 1'b0;
        completed = 1'b1;
        return;
      end

      // ADDRESS AND DATA
      s_axil_awvalid = !address_done && ticks >= address_delay;
      s_axil_awaddr = address;
      s_axil_awprot = 3'(next_random());
      s_axil_wvalid = !data_done && ticks >= data_delay;
      s_axil_wdata = data;
      s_axil_wstrb = strobe;
      if (s_axil_awvalid && s_axil_awready) address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1'b1;
        last_data_cycle = cycle + 1;
      end
      if (address_done && data_done) write_outstanding = 1'b1;

      // RESPONSE
      if (s_axil_bvalid) begin
        if (last_response_cycle < 0) last_response_cycle = cycle - 1;
        s_axil_bready = response_ticks >= response_delay;
        response_ticks++;
        if (s_axil_bready) begin
          response = s_axil_bresp;
          response_taken = 1'b1;
          if (address[7:2] == LIMITS[7:2] && response == OKAY) limits_event(last_response_cycle, merged);
          if (address[7:2] == STATUS[7:2] && response == OKAY && strobe[0]) begin
            if (data[0]) expected_protocol = 1'b0;
            if (data[1]) expected_overrun = 1'b0;
            if (data[2]) expected_drop = 1'b0;
          end
        end
      end else s_axil_bready = 1'b0;
      ticks++;
      if (ticks > 200) fail($sformatf("write to %02x got no response", address));
    end
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit completed, input int response_delay = 0, input bit now = 1'b0);
    bit address_done = 1'b0;
    bit response_taken = 1'b0;
    int ticks = 0;
    int response_ticks = 0;
    completed = 1'b0;
    data = 'x;
    response = 2'bxx;
    forever begin
      axil_tick(now && ticks == 0);
      if (!s_axil_aresetn) begin
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        return;
      end
      if (response_taken) begin
        s_axil_rready = 1'b0;
        read_outstanding = 1'b0;
        completed = 1'b1;
        return;
      end
      s_axil_arvalid = !address_done;
      s_axil_araddr = address;
      s_axil_arprot = 3'(next_random());
      if (s_axil_arvalid && s_axil_arready) begin
        address_done = 1'b1;
        read_outstanding = 1'b1;
      end
      if (s_axil_rvalid) begin
        s_axil_rready = response_ticks >= response_delay;
        response_ticks++;
        if (s_axil_rready) begin
          data = s_axil_rdata;
          response = s_axil_rresp;
          response_taken = 1'b1;
        end
      end else s_axil_rready = 1'b0;
      ticks++;
      if (ticks > 200) fail($sformatf("read of %02x got no response", address));
    end
  endtask

  task automatic write_check(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected,
                             int address_delay = 0, int data_delay = 0, int response_delay = 0);
    logic [1:0] response;
    bit completed;
    axil_write(address, data, strobe, response, completed, address_delay, data_delay, response_delay);
    if (!completed || response !== expected) begin
      fail($sformatf("write of %08x to %02x with strobes %b: response %b, expected %b", data, address, strobe, response, expected));
    end
  endtask

  task automatic read_value(logic [7:0] address, output logic [31:0] data, input int response_delay = 0);
    logic [1:0] response;
    bit completed;
    axil_read(address, data, response, completed, response_delay);
    if (!completed || response !== OKAY) fail($sformatf("read of %02x: response %b", address, response));
  endtask

  task automatic read_check(logic [7:0] address, logic [31:0] expected, logic [1:0] expected_response = OKAY,
                            int response_delay = 0);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    axil_read(address, data, response, completed, response_delay);
    if (!completed || response !== expected_response || data !== expected) begin
      fail($sformatf("read of %02x: %08x response %b, expected %08x response %b", address, data, response, expected, expected_response));
    end
  endtask

  task automatic write_limits(logic [31:0] value);
    write_check(LIMITS, value, 4'hF, OKAY);
  endtask

  task automatic check_registers(string label);
    logic [31:0] status;
    logic [31:0] profiles;
    logic [31:0] errors;
    logic [31:0] drops;
    logic [31:0] overruns;
    logic [31:0] expected_status = {29'd0, expected_drop, expected_overrun, expected_protocol};
    read_value(STATUS, status);
    read_value(PROFILE_COUNT, profiles);
    read_value(ERROR_COUNT, errors);
    read_value(DROP_COUNT, drops);
    read_value(OVERRUN_COUNT, overruns);
    if (status !== expected_status || profiles !== 32'(expected_profiles % 65536) || errors !== 32'(expected_errors % 65536)
        || drops !== 32'(expected_drops % 65536) || overruns !== 32'(expected_overruns % 65536)) begin
      fail($sformatf("registers after %s: STATUS %0x PROFILES %0d ERRORS %0d DROPS %0d OVERRUNS %0d, expected %0x %0d %0d %0d %0d",
                     label, status, profiles, errors, drops, overruns, expected_status, expected_profiles,
                     expected_errors, expected_drops, expected_overruns));
    end
    $display("registers after %s: STATUS %0x PROFILES %0d ERRORS %0d DROPS %0d OVERRUNS %0d",
             label, status, profiles, errors, drops, overruns);
  endtask

  // RUN CONTROL
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic release_hold();
    holds_released++;
  endtask

  task automatic wait_hold();
    while (!(driver_done || (driver_waiting && holds_reached > holds_released))) @(negedge clk);
  endtask

  task automatic wait_quiet();
    wait_hold();
    while (pending >= 0 || packet_profile >= 0) @(negedge clk);
    wait_cycles(24);
  endtask

  task automatic wait_packet_beats(int profile, int beats);
    while (!(packet_profile == profile && packet_beats >= beats)) @(negedge clk);
  endtask

  task automatic expect_fate(int profile, int fate, string label);
    if (profile_fate[profile] != fate) fail($sformatf("profile %0d (%s) has fate %0d, expected %0d", profile, label, profile_fate[profile], fate));
  endtask

  task automatic release_and_check(string label);
    release_hold();
    wait_hold();
    wait_quiet();
    check_registers(label);
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    longint first;
    longint last;
    longint pixels;
    release_hold();
    wait_hold();
    wait_quiet();
    check_registers("sustained profiles");
    for (int p = 0; p < profile_total; p++) expect_fate(p, FATE_CHECKED, "sustained profile");
    first = record_first_cycle[0];
    last = record_last_cycle[record_total - 1];
    pixels = 32 * beats_driven;
    if (pixels != 32 * (last - first + 1)) fail($sformatf("%0d pixels in %0d cycles", pixels, last - first + 1));
    if (first_drain_cycles != 256) fail($sformatf("a packet with tready high took %0d cycles", first_drain_cycles));
    $display("FIGURE pixels_per_cycle %0d", pixels / (last - first + 1));
    $display("FIGURE drain_cycles %0d", first_drain_cycles);
    $display("FIGURE workload_start_ns %0d", longint'(real'(first) * period_ns));
    $display("FIGURE workload_end_ns %0d", longint'(real'(last_packet_end) * period_ns));
  endtask

  // RUN: BACK_TO_BACK
  task automatic run_back_to_back();
    release_and_check("A, B of 3 rows and C back to back");
    expect_fate(0, FATE_CHECKED, "A");
    expect_fate(1, FATE_DROPPED, "B");
    expect_fate(2, FATE_CHECKED, "C");

    release_hold();
    wait_packet_beats(3, 200);
    release_hold();
    wait_hold();
    wait_quiet();
    check_registers("B of 3 rows sent while A's packet ends");
    for (int p = 3; p <= 5; p++) expect_fate(p, FATE_CHECKED, "A, B and C with B sent");

    release_and_check("four single-row profiles");
    expect_fate(6, FATE_CHECKED, "first single row");
    for (int p = 7; p <= 9; p++) expect_fate(p, FATE_DROPPED, "later single row");

    release_and_check("profile after the drops");
    expect_fate(10, FATE_CHECKED, "profile after the drops");
  endtask

  // RUN: STALL
  task automatic run_stall();
    ready_stall_next_packet = 200;
    release_hold();
    while (packets_done < 2) @(negedge clk);
    ready_mode = 2;
    while (packets_done < 4) @(negedge clk);
    ready_mode = 0;
    wait_quiet();
    check_registers("tready low for 200 cycles and random back-pressure");
    for (int p = 0; p < 4; p++) expect_fate(p, FATE_CHECKED, "stalled profiles");

    // STALL AT THE TOLERANCE
    ready_stall_next_packet = TOLERATED_STALL;
    release_and_check($sformatf("tready low for %0d cycles with the next profile running", TOLERATED_STALL));
    for (int p = 4; p < 6; p++) expect_fate(p, FATE_CHECKED, "profiles around the tolerated stall");

    release_and_check("profile after the stalls");
    if (expected_overrun) begin
      write_check(STATUS, 32'h2, 4'h1, OKAY);
      check_registers("clearing OVERRUN");
    end
  endtask

  // RUN: LIMITS
  task automatic run_limits();
    logic [31:0] old_limits = parameter_word[0];
    logic [31:0] new_limits = parameter_word[1];
    logic [31:0] value;
    int offsets [7] = '{-1, 1, 2, 3, 33, 65, 66};
    longint issue;
    longint latency;
    longint target;
    longint response;
    int profile;
    int first;

    // CHANGE DURING A
    write_limits(old_limits);
    release_hold();
    while (driver_record < pkx_pkg::WINDOW_ROWS) @(negedge clk);
    issue = cycle;
    write_limits(new_limits);
    response = last_response_cycle;
    latency = response - issue;
    wait_cycles(2);
    if (profile_end_cycle[0] >= 0 && profile_end_cycle[0] <= response) fail("the LIMITS write landed after profile A ended");
    $display("LIMITS %08x written during profile A, %0d cycles after its copy beat", new_limits, response - profile_copy_cycle[0]);

    // WRITES AROUND THE COPY BEAT
    value = old_limits;
    for (int i = 0; i < 7; i++) begin
      profile = 2 + i;
      first = profile_first_record[profile];
      while (record_first_cycle[first] < 0) @(negedge clk);
      target = record_first_cycle[first] + (pkx_pkg::WINDOW_ROWS - 1) * 64 + offsets[i];
      while (cycle + 2 < target - latency) @(negedge clk);
      write_limits(value);
      response = last_response_cycle;
      while (profile_copy_cycle[profile] < 0) @(negedge clk);
      $display("LIMITS %08x written for profile %0d, bvalid %0d cycles from its copy beat", value, profile,
               response - profile_copy_cycle[profile]);
      value = (value == old_limits) ? new_limits : old_limits;
    end
    wait_hold();
    wait_quiet();
    check_registers("LIMITS changes");
    for (int p = 0; p < profile_total; p++) expect_fate(p, FATE_CHECKED, "LIMITS profile");
  endtask

  // RUN: RESTART
  task automatic run_restart();
    release_hold();
    @(negedge rst_n);
    @(posedge rst_n);
    $display("core reset released in cycle %0d, as record %0d starts", cycle, driver_record);
    wait_hold();
    wait_quiet();
    check_registers("core reset released at row 480");
    expect_fate(1, FATE_CHECKED, "profile after the restart");
    release_and_check("lost pix_eop");
    expect_fate(2, FATE_CHECKED, "merged profile");
    expect_fate(3, FATE_CHECKED, "profile after the lost pix_eop");
    release_and_check("pix_sop in mid-row");
    expect_fate(4, FATE_CHECKED, "profile cut by pix_sop");
    expect_fate(5, FATE_CHECKED, "profile after pix_sop in mid-row");
  endtask

  // RUN: RESET_DRAIN
  task automatic run_reset_drain();
    release_hold();
    wait_packet_beats(0, 100);
    release_hold();
    @(posedge rst_n);
    if (cut_beats < 100 || cut_beats > 102) fail($sformatf("the drain was cut after %0d beats", cut_beats));
    wait_hold();
    wait_quiet();
    check_registers("core reset at beat 100 of a drain");
    expect_fate(0, FATE_LOST, "packet cut by the reset");
    expect_fate(1, FATE_CHECKED, "packet after the cut");

    release_hold();
    wait_packet_beats(2, 50);
    ready_mode = 1;
    wait_cycles(8);
    release_hold();
    @(negedge rst_n);
    ready_mode = 0;
    wait_hold();
    wait_quiet();
    check_registers("core reset while a beat waits for tready");
    expect_fate(2, FATE_LOST, "packet cut while stalled");
    expect_fate(3, FATE_CHECKED, "packet after the stalled cut");
  endtask

  // RUN: RESETS
  task automatic status_w1c_with_register_reset(int offset);
    logic [1:0] response;
    bit completed;
    logic [31:0] status;
    logic [31:0] reply;
    logic [1:0] reply_response;
    bit reply_done;
    longint taken;
    string outcome;
    release_hold();
    wait_hold();
    wait_cycles(24);
    read_check(STATUS, {29'd0, expected_drop, expected_overrun, 1'b1});
    fork
      axil_write(STATUS, 32'h1, 4'h1, response, completed);
      begin
        repeat (offset) axil_tick();
        register_reset(4);
      end
    join
    taken = last_data_cycle;
    axil_read(STATUS, reply, reply_response, reply_done, 0, 1'b1);
    if (!reply_done || reply_response !== OKAY) fail("STATUS read in the first cycle after a register reset failed");
    if (completed) begin
      if (reply[0]) fail($sformatf("register reset at offset %0d: completed clear of PROTOCOL not applied", offset));
    end else if (taken >= 0 && taken < register_reset_cycle - 2) begin
      if (reply[0]) fail($sformatf("register reset at offset %0d: clear taken at cycle %0d not applied", offset, taken));
    end else if (taken < 0) begin
      if (!reply[0]) fail($sformatf("register reset at offset %0d: clear never taken but applied", offset));
    end
    expected_protocol = reply[0];
    if (completed) outcome = "write completed";
    else if (taken >= 0) outcome = "data taken, no response";
    else outcome = "abandoned";
    $display("register reset %0d ticks into a STATUS clear: %s, PROTOCOL reads %0d", offset, outcome, reply[0]);
  endtask

  task automatic transfer_with_core_reset(int offset, bit clear);
    logic [1:0] response;
    bit completed;
    logic [31:0] data;
    logic [31:0] before_reset = {29'd0, expected_drop, expected_overrun, expected_protocol};
    fork
      if (clear) axil_write(STATUS, 32'h1, 4'h1, response, completed);
      else axil_read(STATUS, data, response, completed);
      begin
        wait_cycles(offset);
        core_reset(16);
      end
    join
    if (!completed || response !== OKAY) fail($sformatf("core reset %0d cycles into a transfer broke the register port", offset));
    if (!clear && data !== 32'd0 && data !== before_reset) fail($sformatf("STATUS read across a core reset returned %08x", data));
    wait_cycles(4);
    read_check(STATUS, 32'd0);
    read_check(PROFILE_COUNT, 32'd0);
    if (clear) $display("core reset %0d cycles into a STATUS clear: the write completed, STATUS reads 0", offset);
    else $display("core reset %0d cycles into a STATUS read: the read completed, STATUS reads 0", offset);
  endtask

  task automatic run_resets();
    logic [31:0] value_a = parameter_word[0];
    logic [31:0] value_b = parameter_word[1];
    logic [31:0] data;
    logic [1:0] response;
    bit completed;

    // RANDOM START STATE
    ready_mode = 2;
    ready_low_percent = 25;
    release_hold();
    while (!(driver_waiting && holds_reached > holds_released)) begin
      case (next_random() % 4)
        0: write_check(LIMITS, (next_random() % 2) ? value_b : value_a, 4'hF, OKAY, next_random() % 3, next_random() % 3, next_random() % 3);
        1: read_check(LIMITS, limits_now, OKAY, next_random() % 3);
        2: read_check(ID, ID_VALUE);
        default: read_value(STATUS, data, next_random() % 3);
      endcase
      wait_cycles(next_random() % 40);
    end
    while (packets_done < 2) @(negedge clk);
    ready_mode = 0;
    wait_quiet();
    check_registers("random traffic");

    // CORE RESET ALONE IN MID-PROFILE
    release_hold();
    @(negedge rst_n);
    wait_cycles(3);
    read_check(STATUS, 32'd0);
    read_check(LIMITS, limits_now);
    wait_hold();
    wait_quiet();
    check_registers("core reset alone in mid-profile");
    expect_fate(3, FATE_CHECKED, "pix_sop in the first cycle after a core reset");

    // REGISTER RESET ALONE IN MID-PROFILE
    release_hold();
    while (driver_record < profile_first_record[4] + 7) @(negedge clk);
    fork
      axil_write(LIMITS, value_a ^ value_b ^ limits_now, 4'hF, response, completed);
      begin
        axil_tick();
        register_reset(4);
      end
    join
    axil_write(LIMITS, value_b, 4'hF, response, completed, 0, 0, 0, 1'b1);
    if (!completed || response !== OKAY) fail("LIMITS write in the first cycle after a register reset failed");
    read_check(LIMITS, value_b);
    wait_hold();
    wait_quiet();
    check_registers("register reset alone in mid-profile");
    expect_fate(4, FATE_CHECKED, "profile running through a register reset");
    expect_fate(5, FATE_CHECKED, "profile after a register reset");

    // BOTH RESETS IN MID-PROFILE
    release_hold();
    @(posedge s_axil_aresetn);
    axil_read(LIMITS, data, response, completed, 0, 1'b1);
    if (!completed || response !== OKAY || data !== LIMITS_RESET) fail($sformatf("LIMITS read in the first cycle after both resets: %08x", data));
    wait_hold();
    wait_quiet();
    check_registers("both resets in mid-profile");
    expect_fate(7, FATE_CHECKED, "pix_sop in the first cycle after both resets");

    // REGISTER RESET WITH NO TRAFFIC
    write_limits(value_b);
    wait_cycles(20);
    register_reset(4);
    wait_cycles(8);
    read_check(LIMITS, LIMITS_RESET);
    $display("LIMITS reads its reset value after a register reset with no traffic");
    release_and_check("register reset with no traffic");
    expect_fate(8, FATE_CHECKED, "profile after a register reset with no traffic");

    // REGISTER RESET IN EACH CYCLE OF A TRANSFER
    for (int offset = 0; offset < 6; offset++) status_w1c_with_register_reset(offset);
    for (int offset = 0; offset < 5; offset++) begin
      fork
        axil_read(STATUS, data, response, completed);
        begin
          repeat (offset) axil_tick();
          register_reset(4);
        end
      join
      read_check(ID, ID_VALUE);
      fork
        axil_write(LIMITS, value_b, 4'hF, response, completed);
        begin
          repeat (offset) axil_tick();
          register_reset(4);
        end
      join
      axil_read(LIMITS, data, response, completed, 0, 1'b1);
      if (!completed || data !== LIMITS_RESET) fail($sformatf("LIMITS is %08x after a register reset %0d ticks into its write", data, offset));
      $display("register reset %0d ticks into a read and into a LIMITS write: LIMITS %08x", offset, data);
    end

    // CORE RESET IN EACH CYCLE OF A TRANSFER
    for (int offset = 0; offset < 8; offset++) transfer_with_core_reset(offset, 1'b1);
    for (int offset = 0; offset < 8; offset++) transfer_with_core_reset(offset, 1'b0);

    // PIX_SOP IN THE FIRST CYCLE AFTER A CORE RESET
    release_hold();
    wait_hold();
    wait_quiet();
    check_registers("pix_sop in the first cycle after a core reset");
    expect_fate(9, FATE_CHECKED, "final profile");
  endtask

  // RUN: REGISTERS
  task automatic run_registers();
    logic [7:0] unmapped [8] = '{8'h20, 8'h24, 8'h3C, 8'h40, 8'h7C, 8'h80, 8'hC0, 8'hFC};
    logic [7:0] read_only [6] = '{ID, CONFIG, PROFILE_COUNT, ERROR_COUNT, DROP_COUNT, OVERRUN_COUNT};
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;

    // RESET VALUES
    read_check(ID, ID_VALUE);
    read_check(CONFIG, CONFIG_VALUE);
    read_check(LIMITS, LIMITS_RESET);
    read_check(STATUS, 32'd0);
    read_check(PROFILE_COUNT, 32'd0);
    read_check(ERROR_COUNT, 32'd0);
    read_check(DROP_COUNT, 32'd0);
    read_check(OVERRUN_COUNT, 32'd0);
    read_check(8'h0B, LIMITS_RESET);
    read_check(8'h05, CONFIG_VALUE);
    $display("reset values of every register read back");

    // UNMAPPED AND READ-ONLY
    foreach (unmapped[i]) begin
      read_check(unmapped[i], 32'd0, SLVERR);
      write_check(unmapped[i], 32'hFFFFFFFF, 4'hF, SLVERR);
    end
    foreach (read_only[i]) write_check(read_only[i], 32'hA5A5A5A5, 4'hF, SLVERR);
    read_check(ID, ID_VALUE);
    read_check(CONFIG, CONFIG_VALUE);
    read_check(LIMITS, LIMITS_RESET);
    read_check(STATUS, 32'd0);
    read_check(PROFILE_COUNT, 32'd0);
    $display("unmapped addresses and read-only registers answer SLVERR and change nothing");

    // LIMITS AND BYTE STROBES
    write_limits(32'h12345678);
    read_check(LIMITS, 32'h12345678);
    expected = 32'h12345678;
    for (int strobe = 0; strobe < 16; strobe++) begin
      value = next_random();
      for (int i = 0; i < 4; i++) if (strobe[i]) expected[8 * i +: 8] = value[8 * i +: 8];
      write_check(8'h08 | 8'(strobe % 4), value, 4'(strobe), OKAY);
      read_check(LIMITS, expected);
    end
    $display("LIMITS takes every byte-strobe pattern");

    // HANDSHAKE ORDER AND BACK-PRESSURE
    write_check(LIMITS, 32'h0A0B0C0D, 4'hF, OKAY, 0, 3, 0);
    read_check(LIMITS, 32'h0A0B0C0D);
    write_check(LIMITS, 32'h1A1B1C1D, 4'hF, OKAY, 3, 0, 0);
    read_check(LIMITS, 32'h1A1B1C1D);
    write_check(LIMITS, 32'h2A2B2C2D, 4'hF, OKAY, 1, 1, 6);
    read_check(LIMITS, 32'h2A2B2C2D, OKAY, 5);
    read_check(ID, ID_VALUE, OKAY, 7);
    write_check(8'h44, 32'h0, 4'hF, SLVERR, 2, 0, 4);
    $display("awvalid and wvalid in either order, bready and rready held low");

    // READ AND WRITE TOGETHER
    fork
      write_check(LIMITS, 32'h3A3B3C3D, 4'hF, OKAY);
      axil_read(LIMITS, data, response, completed);
    join
    if (data !== 32'h2A2B2C2D && data !== 32'h3A3B3C3D) fail($sformatf("LIMITS read during its write returned %08x", data));
    read_check(LIMITS, 32'h3A3B3C3D);
    write_limits(LIMITS_RESET);

    // STATUS BITS AND WRITE-ONE-TO-CLEAR
    release_and_check("two single-row profiles");
    release_and_check("a beat outside a profile");
    ready_stall_next_packet = OVERRUN_STALL;
    release_and_check($sformatf("tready low for %0d cycles", OVERRUN_STALL));
    if (!expected_overrun) fail($sformatf("a %0d-cycle stall with the next profile running missed no beat, so OVERRUN cannot be cleared", OVERRUN_STALL));
    read_check(STATUS, 32'h7);
    write_check(STATUS, 32'h7, 4'hE, OKAY);
    check_registers("a STATUS write without byte 0");
    write_check(STATUS, 32'h1, 4'h1, OKAY);
    check_registers("clearing PROTOCOL");
    write_check(STATUS, 32'h4, 4'h1, OKAY);
    check_registers("clearing DROP");
    write_check(STATUS, 32'h0, 4'h1, OKAY);
    check_registers("writing zero to STATUS");
    write_check(STATUS, 32'h2, 4'h1, OKAY);
    check_registers("clearing OVERRUN");

    // STREAM BACK-PRESSURE
    ready_mode = 2;
    ready_low_percent = 40;
    release_hold();
    while (packets_done < 3) @(negedge clk);
    ready_mode = 0;
    wait_quiet();
    check_registers("random tready");

    // EVENT AFTER A CLEAR
    release_and_check("a new event after the clears");
    write_check(STATUS, 32'hFFFFFFFF, 4'hF, OKAY);
    check_registers("clearing every STATUS bit");

    // CORE RESET WITH EVERY COUNTER ABOVE ZERO
    // rst_n clears STATUS and the counters (interface notes, "Registers").
    // The counters are zero at power-on as well, so only a reset that meets
    // counts already taken shows that it clears them.
    if (expected_profiles == 0 || expected_errors == 0 || expected_drops == 0 || expected_overruns == 0)
      fail($sformatf("a counter is zero before the core reset: PROFILES %0d ERRORS %0d DROPS %0d OVERRUNS %0d",
                     expected_profiles, expected_errors, expected_drops, expected_overruns));
    core_reset(16);
    wait_cycles(4);
    check_registers("a core reset with every counter above zero");
  endtask

  // RUN: PEAKS
  task automatic run_peaks();
    for (int p = 0; p < profile_total; p++) begin
      write_limits(parameter_word[p]);
      release_hold();
      wait_hold();
    end
    wait_quiet();
    check_registers("arithmetic corners");
    for (int p = 0; p < profile_total; p++) expect_fate(p, FATE_CHECKED, "corner profile");
  endtask

  // RUN: PROTOCOL
  task automatic run_protocol();
    release_and_check("short row");
    release_and_check("long row");
    release_and_check("pix_eop off the 64th beat");
    release_and_check("first beat without pix_sor");
    release_and_check("beat outside a profile");
    release_and_check("1,024 rows");
    release_and_check("the 1,025th row");
    release_and_check("clean profile after the errors");
    for (int p = 0; p < profile_total; p++) expect_fate(p, FATE_CHECKED, "protocol profile");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    quarter_ns = period_ns / 4.0;
    eighth_ns = period_ns / 8.0;
    load_cases();
    clocks_on = 1'b1;

    // POWER-ON RESET
    wait_cycles(4);
    checks_on = 1'b1;
    wait_cycles(16);
    rst_n = 1'b1;
    do @(negedge clk); while (s_axil_aclk);
    s_axil_aresetn = 1'b1;
    limits_event(0, LIMITS_RESET);

    fork
      drive_records();
    join_none
    case (test_name)
      "workload": run_workload();
      "back_to_back": run_back_to_back();
      "stall": run_stall();
      "limits": run_limits();
      "restart": run_restart();
      "reset_drain": run_reset_drain();
      "resets": run_resets();
      "registers": run_registers();
      "peaks": run_peaks();
      "protocol": run_protocol();
      default: fail({"unknown test ", test_name});
    endcase

    wait_hold();
    if (!driver_done) fail("the run ended with records left");
    wait_quiet();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
