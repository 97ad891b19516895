// Line buffer: one single-port 64x256 macro and its read data register.
module pkx_line_buffer
  import pkx_pkg::*;
  import pkx_top_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      enable,
  input  logic                      write,
  input  logic [GROUP_BITS-1:0]     group,
  input  logic [BEAT_CODE_BITS-1:0] write_data,
  output logic [BEAT_CODE_BITS-1:0] read_data
);

  typedef struct packed {
    logic read_pending;  // macro output holds a fresh word
  } line_buffer_t;

  line_buffer_t r;
  line_buffer_t rin;
  logic [BEAT_CODE_BITS-1:0] macro_data;

  always_comb begin
    line_buffer_t v;
    v = r;

    v.read_pending = enable & ~write;

    // RESET
    if (!rst_n) begin
      v.read_pending = 1'b0;
    end

    rin = v;
  end

  always_ff @(posedge clk) r <= rin;

  // MACRO
  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (group),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // READ DATA REGISTER
  pkx_gated_register #(
    .WIDTH (BEAT_CODE_BITS)
  ) u_read_data (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (r.read_pending),
    .d       (macro_data),
    .q       (read_data)
  );

endmodule
