// Four-state reset bench of pkx_top: every register starts unknown.
module pkx_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pkx_pkg::*;

  // RESETS AND RUN LENGTH
  localparam int CORE_RESET_CYCLES = 16;     // minimum rst_n pulse, clk cycles
  localparam int REGISTER_RESET_CYCLES = 4;  // minimum s_axil_aresetn pulse, s_axil_aclk cycles
  localparam int IDLE_CYCLES = 300;
  localparam int DRAIN_TIMEOUT = 1500;
  localparam int WATCHDOG_CYCLES = 4000;

  // OUTPUTS UNDER CHECK
  // Control outputs must be known in every cycle after their reset ends.
  // Data outputs are checked only while their valid is high.
  localparam int OUTPUTS = 12;
  localparam int DATA_OUTPUT = 10;  // first data output in the table
  localparam int CORE = 0;
  localparam int REGISTER = 1;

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
  logic         s_axil_bready = 1'b1;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr = '0;
  logic [2:0]   s_axil_arprot = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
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
  // s_axil_aclk rises with every second rising edge of clk.
  longint cycle = 0;

  always begin
    #0.5;
    clk = 1'b1;
    s_axil_aclk = ~s_axil_aclk;
    cycle = cycle + 1;
    #0.5;
    clk = 1'b0;
  end

  // OUTPUT TABLE
  string  output_name [OUTPUTS];
  int     output_domain [OUTPUTS];
  longint first_unknown [OUTPUTS];
  longint checked_cycles [OUTPUTS];
  logic   unknown [OUTPUTS];
  logic   active [OUTPUTS];
  longint released;
  longint core_release = -1;
  longint register_release = -1;

  initial begin
    output_name[0] = "m_axis_tvalid";
    output_name[1] = "m_axis_tlast";
    output_name[2] = "m_axis_tuser";
    output_name[3] = "s_axil_awready";
    output_name[4] = "s_axil_wready";
    output_name[5] = "s_axil_bvalid";
    output_name[6] = "s_axil_bresp";
    output_name[7] = "s_axil_arready";
    output_name[8] = "s_axil_rvalid";
    output_name[9] = "s_axil_rresp";
    output_name[10] = "m_axis_tdata";
    output_name[11] = "s_axil_rdata";
    for (int index = 0; index < OUTPUTS; index++) begin
      output_domain[index] = index < 3 || index == 10 ? CORE : REGISTER;
      active[index] = 1'b1;
      first_unknown[index] = -1;
      checked_cycles[index] = 0;
    end
  end

  // MONITOR
  // Outputs are sampled a quarter period after the falling edge of clk,
  // when every register and every input of the cycle has settled.
  always begin
    @(negedge clk);
    #0.25;
    unknown[0] = $isunknown(m_axis_tvalid);
    unknown[1] = $isunknown(m_axis_tlast);
    unknown[2] = $isunknown(m_axis_tuser);
    unknown[3] = $isunknown(s_axil_awready);
    unknown[4] = $isunknown(s_axil_wready);
    unknown[5] = $isunknown(s_axil_bvalid);
    unknown[6] = $isunknown(s_axil_bresp);
    unknown[7] = $isunknown(s_axil_arready);
    unknown[8] = $isunknown(s_axil_rvalid);
    unknown[9] = $isunknown(s_axil_rresp);
    unknown[10] = $isunknown(m_axis_tdata);
    unknown[11] = $isunknown(s_axil_rdata);
    active[10] = m_axis_tvalid === 1'b1;
    active[11] = s_axil_rvalid === 1'b1;
    for (int index = 0; index < OUTPUTS; index++) begin
      released = output_domain[index] == CORE ? core_release : register_release;
      if (released >= 0 && cycle > released && active[index]) begin
        checked_cycles[index]++;
        if (unknown[index] && first_unknown[index] < 0) first_unknown[index] = cycle;
      end
    end
  end

  // STREAM CONSUMER
  // tready follows a fixed pseudo-random pattern, low in about one cycle of four.
  int     beats = 0;
  int     packets = 0;
  longint last_packet_beats = -1;
  int unsigned pattern = 32'h1D872B41;

  always begin
    @(negedge clk);
    pattern = pattern ^ (pattern << 13);
    pattern = pattern ^ (pattern >> 17);
    pattern = pattern ^ (pattern << 5);
    m_axis_tready = pattern[1:0] != 2'b00;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      beats = beats + 1;
      if (m_axis_tlast === 1'b1) begin
        packets = packets + 1;
        last_packet_beats = beats;
        beats = 0;
      end
    end
  end

  // REGISTER PORT
  // Inputs change just after a rising edge of s_axil_aclk, and handshakes
  // are judged on the outputs just before the next one.
  int writes_done = 0;
  int reads_done = 0;

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    @(posedge s_axil_aclk);
    #0.25;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    do @(negedge s_axil_aclk); while (s_axil_awready !== 1'b1);
    @(posedge s_axil_aclk);
    #0.25;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    do @(negedge s_axil_aclk); while (s_axil_bvalid !== 1'b1);
    @(posedge s_axil_aclk);
    writes_done++;
  endtask

  task automatic register_read(input logic [7:0] address);
    @(posedge s_axil_aclk);
    #0.25;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    do @(negedge s_axil_aclk); while (s_axil_arready !== 1'b1);
    @(posedge s_axil_aclk);
    #0.25;
    s_axil_arvalid = 1'b0;
    do @(negedge s_axil_aclk); while (s_axil_rvalid !== 1'b1);
    @(posedge s_axil_aclk);
    reads_done++;
  endtask

  // PIXEL BURST
  // One profile of exactly WINDOW_ROWS rows, which writes every state group
  // once and ends in a full packet.
  task automatic send_profile();
    for (int row = 0; row < WINDOW_ROWS; row++) begin
      for (int group = 0; group < GROUPS; group++) begin
        @(negedge clk);
        pix_valid = 1'b1;
        pix_sop = row == 0 && group == 0;
        pix_sor = group == 0;
        pix_eop = row == WINDOW_ROWS - 1 && group == GROUPS - 1;
        pix_data = {10{$urandom}};
      end
    end
    @(negedge clk);
    pix_valid = 1'b0;
    pix_sop = 1'b0;
    pix_sor = 1'b0;
    pix_eop = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      pix_data = {10{$urandom}};
    end
  endtask

  // REPORT
  task automatic report();
    int failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (checked_cycles[index] == 0) begin
        $display("FAIL %s never checked", output_name[index]);
        failed++;
      end else if (first_unknown[index] >= 0) begin
        released = output_domain[index] == CORE ? core_release : register_release;
        $display("FAIL %s unknown in cycle %0d (cycle %0d after its reset ended)", output_name[index], first_unknown[index],
                 first_unknown[index] - released);
        failed++;
      end else begin
        if (index < DATA_OUTPUT) $display("PASS %s known in all %0d cycles after its reset ended", output_name[index], checked_cycles[index]);
        else $display("PASS %s known in all %0d cycles with its valid high", output_name[index], checked_cycles[index]);
      end
    end
    if (writes_done != 1 || reads_done != 3) begin
      $display("FAIL register port: %0d of 1 writes and %0d of 3 reads completed", writes_done, reads_done);
      failed++;
    end
    if (packets != 1 || last_packet_beats != BEATS) begin
      $display("FAIL result stream: %0d packets, the last of %0d beats", packets, last_packet_beats);
      failed++;
    end
    $display("RUN %0d cycles: rst_n released in cycle %0d, s_axil_aresetn in cycle %0d, %0d packet of %0d beats",
             cycle, core_release, register_release, packets, last_packet_beats);
    if (failed == 0) $display("RESET PASS");
    else $display("RESET FAIL");
    $finish;
  endtask

  // WATCHDOG
  always begin
    @(posedge clk);
    if (cycle > WATCHDOG_CYCLES) begin
      $display("FAIL watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES);
      $display("RESET FAIL");
      $finish;
    end
  end

  // MAIN
  initial begin
    fork
      begin
        repeat (REGISTER_RESET_CYCLES) @(posedge s_axil_aclk);
        @(negedge clk);
        s_axil_aresetn = 1'b1;
        register_release = cycle;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_release = cycle;
      end
    join

    idle(IDLE_CYCLES);
    register_write(8'h08, 32'h60C0_1020);
    register_read(8'h00);
    register_read(8'h0C);
    register_read(8'h20);
    send_profile();
    fork
      wait (packets > 0);
      idle(DRAIN_TIMEOUT);
    join_any
    disable fork;
    idle(20);
    report();
  end

endmodule
