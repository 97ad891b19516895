// Records of the state groups written by each profile tag, and profile completion.
module pkx_records
  import pkx_pkg::*;
  import pkx_top_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // WINDOWS AND PROFILE ENDS
  input  logic                   issue_valid,
  input  logic                   issue_tag,
  input  logic [1:0]             end_valid,
  input  logic [1:0]             end_tag,

  // WRITE REQUESTS OF TILE 0
  input  logic                   write_valid,
  input  logic                   write_tag,
  input  logic [GROUP_BITS-1:0]  write_group,

  // WRITES LANDING IN THE MACROS
  output logic                   landed_valid,
  output logic [GROUP_BITS-1:0]  landed_group,

  // COMPLETION
  output logic                   complete_valid,
  output logic                   complete_tag,
  output logic [1:0][GROUPS-1:0] record
);

  // Windows in flight for one tag: at most the tile latency plus the spine
  // stages, well under the 60-cycle bound of a state read to its write.
  localparam int PENDING_BITS = 7;

  typedef struct packed {
    logic                         landed_valid;  // same cycle as the spine write register of tile 0
    logic                         landed_tag;
    logic [GROUP_BITS-1:0]        landed_group;
    logic [1:0][PENDING_BITS-1:0] pending;
    logic [1:0]                   finishing;     // profile ended, writes still in flight
    logic [1:0][GROUPS-1:0]       record;
    logic                         complete_valid;
    logic                         complete_tag;
  } records_t;

  records_t r;
  records_t rin;

  always_comb begin
    records_t v;
    logic [1:0][PENDING_BITS-1:0] pending;
    logic [1:0] finishing;
    logic [1:0][GROUPS-1:0] groups;
    logic [GROUPS-1:0] landed;
    v = r;
    pending = r.pending;
    finishing = r.finishing;
    groups = r.record;

    // COMPLETION
    // A tag completes once its profile has ended and its last write has
    // landed. The tiles run in lockstep, so the writes of tile 0 stand for all.
    v.complete_valid = 1'b0;
    for (int tag = 0; tag < 2; tag++) begin
      if (!v.complete_valid && finishing[tag] && pending[tag] == '0) begin
        v.complete_valid = 1'b1;
        v.complete_tag = tag[0];
        finishing[tag] = 1'b0;
      end
    end

    // LANDED WRITES
    v.landed_valid = write_valid;
    v.landed_tag = write_tag;
    v.landed_group = write_group;

    // RECORD CLEAR
    // The drain copies the record in the cycle after completion, so it is
    // cleared one cycle late. No write of that tag is in flight then.
    if (r.complete_valid) begin
      groups[r.complete_tag] = '0;
    end

    // WINDOW COUNTS AND RECORDS
    if (issue_valid) begin
      pending[issue_tag] = pending[issue_tag] + 1'b1;
    end
    landed = groups[r.landed_tag];
    landed[r.landed_group] = 1'b1;
    if (r.landed_valid) begin
      pending[r.landed_tag] = pending[r.landed_tag] - 1'b1;
      groups[r.landed_tag] = landed;
    end

    // PROFILE ENDS
    for (int index = 0; index < 2; index++) begin
      if (end_valid[index]) begin
        finishing[end_tag[index]] = 1'b1;
      end
    end

    v.pending = pending;
    v.finishing = finishing;
    v.record = groups;

    // RESET
    if (!rst_n) begin
      v.landed_valid = 1'b0;
      v.pending = '0;
      v.finishing = '0;
      v.record = '0;
      v.complete_valid = 1'b0;
    end

    rin = v;
  end

  always_ff @(posedge clk) r <= rin;

  // OUTPUTS
  assign landed_valid = r.landed_valid;
  assign landed_group = r.landed_group;
  assign complete_valid = r.complete_valid;
  assign complete_tag = r.complete_tag;
  assign record = r.record;

endmodule
