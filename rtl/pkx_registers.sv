// AXI4-Lite register block on s_axil_aclk.
module pkx_registers
  import pkx_pkg::*;
  import pkx_top_pkg::*;
(
  input  logic                    s_axil_aclk,
  input  logic                    s_axil_aresetn,
  input  logic                    scan_en,

  // AXI4-LITE
  input  logic                    s_axil_awvalid,
  output logic                    s_axil_awready,
  input  logic [7:2]              s_axil_awaddr,
  input  logic                    s_axil_wvalid,
  output logic                    s_axil_wready,
  input  logic [31:0]             s_axil_wdata,
  input  logic [3:0]              s_axil_wstrb,
  output logic                    s_axil_bvalid,
  input  logic                    s_axil_bready,
  output logic [1:0]              s_axil_bresp,
  input  logic                    s_axil_arvalid,
  output logic                    s_axil_arready,
  input  logic [7:2]              s_axil_araddr,
  output logic                    s_axil_rvalid,
  input  logic                    s_axil_rready,
  output logic [31:0]             s_axil_rdata,
  output logic [1:0]              s_axil_rresp,

  // CORE DOMAIN
  input  logic                    core_rst_n,   // registered core reset, read as a level
  input  logic [STATUS_BITS-1:0]  status,
  input  logic [COUNTER_BITS-1:0] profiles,
  input  logic [COUNTER_BITS-1:0] errors,
  input  logic [COUNTER_BITS-1:0] drops,
  input  logic [COUNTER_BITS-1:0] overruns,
  output logic [STATUS_BITS-1:0]  status_clear,
  output logic [31:0]             limits
);

  typedef struct packed {
    logic                   reset_n;
    logic                   awready;      // also wready
    logic                   bvalid;
    logic [1:0]             bresp;
    logic                   arready;
    logic                   rvalid;
    logic [31:0]            rdata;
    logic [1:0]             rresp;
    logic [STATUS_BITS-1:0] status_clear;
  } registers_t;

  registers_t r;
  registers_t rin;
  logic limits_write;
  logic [31:0] limits_in;
  logic [31:0] limits_r;
  logic limits_clk;

  always_comb begin
    registers_t v;
    logic write_taken;
    logic read_taken;
    logic [REGISTER_INDEX_BITS-1:0] write_index;
    logic [REGISTER_INDEX_BITS-1:0] read_index;
    v = r;
    v.reset_n = s_axil_aresetn;

    // WRITE CHANNEL
    // The write is applied at the handshake straight from the port pins. The
    // 1,100 ps input delay leaves about 900 ps of the 2 ns cycle for it.
    write_taken = r.awready & s_axil_awvalid & s_axil_wvalid;
    write_index = s_axil_awaddr[7:2];
    v.awready = s_axil_awvalid & s_axil_wvalid & ~r.awready & ~r.bvalid;
    v.status_clear = '0;
    limits_write = 1'b0;
    limits_in = limits_r;
    if (write_taken) begin
      v.bvalid = 1'b1;
      v.bresp = RESPONSE_SLVERR;
      if (write_index == LIMITS_INDEX) begin
        v.bresp = RESPONSE_OKAY;
        limits_write = 1'b1;
        for (int strobe = 0; strobe < 4; strobe++) begin
          if (s_axil_wstrb[strobe]) begin
            limits_in[8*strobe +: 8] = s_axil_wdata[8*strobe +: 8];
          end
        end
      end
      if (write_index == STATUS_INDEX) begin
        v.bresp = RESPONSE_OKAY;
        if (s_axil_wstrb[0]) begin
          v.status_clear = s_axil_wdata[STATUS_BITS-1:0];
        end
      end
    end else if (r.bvalid && s_axil_bready) begin
      v.bvalid = 1'b0;
    end

    // READ CHANNEL
    // Core-domain values read zero while the core is in reset.
    read_taken = r.arready & s_axil_arvalid;
    read_index = s_axil_araddr[7:2];
    v.arready = s_axil_arvalid & ~r.arready & ~r.rvalid;
    if (read_taken) begin
      v.rvalid = 1'b1;
      v.rresp = RESPONSE_OKAY;
      case (read_index)
        ID_INDEX:       v.rdata = ID_VALUE;
        CONFIG_INDEX:   v.rdata = CONFIG_VALUE;
        LIMITS_INDEX:   v.rdata = limits_r;
        STATUS_INDEX:   v.rdata = core_rst_n ? 32'(status) : '0;
        PROFILES_INDEX: v.rdata = core_rst_n ? 32'(profiles) : '0;
        ERRORS_INDEX:   v.rdata = core_rst_n ? 32'(errors) : '0;
        DROPS_INDEX:    v.rdata = core_rst_n ? 32'(drops) : '0;
        OVERRUNS_INDEX: v.rdata = core_rst_n ? 32'(overruns) : '0;
        default: begin
          v.rdata = '0;
          v.rresp = RESPONSE_SLVERR;
        end
      endcase
    end else if (r.rvalid && s_axil_rready) begin
      v.rvalid = 1'b0;
    end

    // RESET
    if (!r.reset_n) begin
      v.status_clear = '0;
      limits_in = LIMITS_RESET;
    end
    if (!s_axil_aresetn) begin
      v.awready = 1'b0;
      v.bvalid = 1'b0;
      v.bresp = RESPONSE_OKAY;
      v.arready = 1'b0;
      v.rvalid = 1'b0;
      v.rresp = RESPONSE_OKAY;
    end

    rin = v;
  end

  always_ff @(posedge s_axil_aclk) r <= rin;

  // LIMITS
  // The gate opens on a write and, through the wrapper, in reset, so the
  // reset value is loaded without host traffic.
  pkx_clock_gate u_limits_gate (
    .clk       (s_axil_aclk),
    .rst_n     (r.reset_n),
    .enable    (limits_write),
    .scan_en   (scan_en),
    .gated_clk (limits_clk)
  );

  always_ff @(posedge limits_clk) limits_r <= limits_in;

  // OUTPUTS
  assign s_axil_awready = r.awready;
  assign s_axil_wready = r.awready;
  assign s_axil_bvalid = r.bvalid;
  assign s_axil_bresp = r.bresp;
  assign s_axil_arready = r.arready;
  assign s_axil_rvalid = r.rvalid;
  assign s_axil_rdata = r.rdata;
  assign s_axil_rresp = r.rresp;
  assign status_clear = r.status_clear;
  assign limits = limits_r;

endmodule
