// State memory: one 1R1W 64x64 register-file macro, both ports on the core clock.
module pkx_state_ram
  import pkx_pkg::*;
  import pkx_top_pkg::*;
(
  input  logic                        clk,
  input  logic                        read_enable,
  input  logic [GROUP_BITS-1:0]       read_group,
  output logic [STATE_MACRO_BITS-1:0] read_data,
  input  logic                        write_enable,
  input  logic [GROUP_BITS-1:0]       write_group,
  input  logic [STATE_MACRO_BITS-1:0] write_data
);

  // Every write replaces the whole word, so the mask is tied high.
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_group),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_group),
    .wdata_in  (write_data),
    .wmask_in  ({STATE_MACRO_BITS{1'b1}})
  );

endmodule
