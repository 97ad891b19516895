// Sticky status bits and event counters, in the core clock domain.
module pkx_status
  import pkx_pkg::*;
  import pkx_top_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // EVENTS
  input  logic [1:0]              error_count,
  input  logic [1:0]              end_valid,
  input  logic [1:0]              drop_count,
  input  logic                    overrun,

  // REGISTER PORT
  input  logic [STATUS_BITS-1:0]  clear,        // held one s_axil_aclk cycle
  output logic [STATUS_BITS-1:0]  status,
  output logic [COUNTER_BITS-1:0] profiles,
  output logic [COUNTER_BITS-1:0] errors,
  output logic [COUNTER_BITS-1:0] drops,
  output logic [COUNTER_BITS-1:0] overruns
);

  localparam int PROTOCOL = 0;
  localparam int OVERRUN = 1;
  localparam int DROP = 2;

  typedef struct packed {
    logic [STATUS_BITS-1:0]  clear_seen;
    logic [STATUS_BITS-1:0]  status;
    logic [COUNTER_BITS-1:0] profiles;
    logic [COUNTER_BITS-1:0] errors;
    logic [COUNTER_BITS-1:0] drops;
    logic [COUNTER_BITS-1:0] overruns;
  } status_t;

  status_t r;
  status_t rin;

  always_comb begin
    status_t v;
    logic [STATUS_BITS-1:0] event_bits;
    v = r;

    // WRITE-ONE-TO-CLEAR
    // The clear lasts two core cycles, so only its first cycle is applied.
    v.clear_seen = clear;
    event_bits = '0;
    event_bits[PROTOCOL] = error_count != '0;
    event_bits[OVERRUN] = overrun;
    event_bits[DROP] = drop_count != '0;
    v.status = (r.status & ~(clear & ~r.clear_seen)) | event_bits;

    // COUNTERS
    v.profiles = r.profiles + COUNTER_BITS'(end_valid[0]) + COUNTER_BITS'(end_valid[1]);
    v.errors = r.errors + COUNTER_BITS'(error_count);
    v.drops = r.drops + COUNTER_BITS'(drop_count);
    v.overruns = r.overruns + COUNTER_BITS'(overrun);

    // RESET
    if (!rst_n) begin
      v.clear_seen = '0;
      v.status = '0;
      v.profiles = '0;
      v.errors = '0;
      v.drops = '0;
      v.overruns = '0;
    end

    rin = v;
  end

  always_ff @(posedge clk) r <= rin;

  // OUTPUTS
  assign status = r.status;
  assign profiles = r.profiles;
  assign errors = r.errors;
  assign drops = r.drops;
  assign overruns = r.overruns;

endmodule
