// Result drain: packet descriptor, state reads between lane reads and the AXI4-Stream packer.
module pkx_drain
  import pkx_pkg::*;
  import pkx_top_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,       // port reset, for the stream valid
  input  logic                                    core_rst_n,  // registered core reset
  input  logic                                    scan_en,

  // PROFILE ENDS AND COMPLETION
  input  logic [1:0]                              end_valid,
  input  logic [1:0]                              end_tag,
  input  logic [1:0]                              end_errored,
  input  logic                                    complete_valid,
  input  logic                                    complete_tag,
  input  logic [1:0][GROUPS-1:0]                  record,
  input  logic                                    landed_valid,
  input  logic [GROUP_BITS-1:0]                   landed_group,

  // STATE READS
  output logic [SPINE_COLUMNS-1:0]                read_column,
  output logic [GROUP_BITS-1:0]                   read_group,
  input  logic [SPINE_COLUMNS-1:0]                column_served, // a cycle ahead of column_data
  input  logic [SPINE_COLUMNS-1:0][BEAT_BITS-1:0] column_data,

  // RESULT STREAM
  output logic                                    m_axis_tvalid,
  input  logic                                    m_axis_tready,
  output logic [BEAT_BITS-1:0]                    m_axis_tdata,
  output logic                                    m_axis_tlast,
  output logic                                    m_axis_tuser,

  // EVENTS
  output logic [1:0]                              drop_count,
  output logic                                    overrun
);

  localparam int CREDIT_BITS = $clog2(DRAIN_CREDITS + 1);
  localparam int POINTER_BITS = $clog2(DRAIN_FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(DRAIN_FIFO_DEPTH + 1);

  typedef struct packed {
    logic                   last;
    logic                   user;
    logic [BEAT_BITS-1:0]   data;
  } beat_t;

  typedef struct packed {
    // DESCRIPTOR
    logic                       busy;         // reserved by an ended profile
    logic                       ready;        // its last write has landed
    logic                       errored;
    logic                       tag;
    logic [GROUPS-1:0]          groups;
    logic [GROUPS-1:0]          clobbered;    // written by a later profile since completion
    logic                       missed;       // a beat of this packet missed its read
    // READS
    logic [BEAT_COUNT_BITS-1:0] beat;
    logic [CREDIT_BITS-1:0]     credits;
    logic [SPINE_COLUMNS-1:0]   read_column;
    logic [GROUP_BITS-1:0]      read_group;
    logic [2:0]                 request_valid; // aligned with issue, macro read, macro data
    logic [2:0][GROUP_BITS-1:0] request_group;
    logic [2:0]                 request_last;
    logic                       return_valid; // aligned with the spine data registers
    logic                       return_marked;
    logic                       return_clean;
    logic                       return_last;
    logic [SPINE_COLUMNS-1:0]   return_served;
    // OUTPUT
    logic [BEAT_BITS-1:0]       tdata;
    // PACKER
    logic [POINTER_BITS-1:0]    write_pointer;
    logic [POINTER_BITS-1:0]    read_pointer;
    logic [COUNT_BITS-1:0]      count;
    logic                       tvalid;
    logic                       tlast;
    logic                       tuser;
    // EVENTS
    logic [1:0]                 drop_count;
    logic                       overrun;
  } drain_t;

  drain_t r;
  drain_t rin;
  beat_t entry_in;
  beat_t [DRAIN_FIFO_DEPTH-1:0] entry;
  logic [DRAIN_FIFO_DEPTH-1:0] entry_write;
  beat_t head;
  logic output_load;

  always_comb begin
    drain_t v;
    logic transfer;
    logic issue;
    logic served;
    logic [SPINE_COLUMNS-1:0] served_columns;
    logic missed;
    logic [GROUPS-1:0] groups;
    logic [GROUPS-1:0] clobbered;
    logic [GROUPS-1:0] written;
    logic [SPINE_COLUMNS-1:0] column;
    v = r;
    groups = r.groups;
    clobbered = r.clobbered;
    transfer = r.tvalid & m_axis_tready;

    // PROFILE ENDS
    v.drop_count = '0;
    for (int index = 0; index < 2; index++) begin
      if (end_valid[index]) begin
        if (v.busy) begin
          v.drop_count = v.drop_count + 2'd1;
        end else begin
          v.busy = 1'b1;
          v.ready = 1'b0;
          v.errored = end_errored[index];
          v.tag = end_tag[index];
          v.missed = 1'b0;
          v.beat = '0;
        end
      end
    end

    // COMPLETION
    if (complete_valid && r.busy && !r.ready && complete_tag == r.tag) begin
      v.ready = 1'b1;
      v.groups = record[complete_tag];
      v.clobbered = '0;
    end

    // LATER WRITES
    // Once the profile is complete, every write comes from a later profile.
    written = r.clobbered;
    written[landed_group] = 1'b1;
    if (r.ready && landed_valid) begin
      v.clobbered = written;
    end

    // ISSUE
    // The credit check leaves m_axis_tready out, so that the port reaches
    // only the output stage (the credits cover the round trip with one to
    // spare, see pkx_top_pkg).
    issue = r.ready && !r.beat[BEAT_COUNT_BITS-1] && r.credits < CREDIT_BITS'(DRAIN_CREDITS);
    column = '0;
    column[r.beat[1:0]] = 1'b1;
    v.read_column = issue ? column : '0;
    v.read_group = r.beat[GROUP_BITS+1:2];
    if (issue) begin
      v.beat = r.beat + 1'b1;
    end
    v.credits = r.credits + CREDIT_BITS'(issue) - CREDIT_BITS'(transfer);

    // READ PIPELINE
    // A read is judged against the later writes seen by the cycle of its
    // macro read, which is exactly what the clobbered bits hold here.
    v.request_valid = {r.request_valid[1:0], issue};
    v.request_group = {r.request_group[1:0], r.beat[GROUP_BITS+1:2]};
    v.request_last = {r.request_last[1:0], r.beat == BEAT_COUNT_BITS'(BEATS - 1)};
    v.return_valid = r.request_valid[2];
    v.return_marked = groups[r.request_group[2]];
    v.return_clean = ~clobbered[r.request_group[2]];
    v.return_last = r.request_last[2];
    v.return_served = column_served;

    // RETURN
    served_columns = r.return_served;
    served = |served_columns;
    missed = r.return_marked & ~(served & r.return_clean);
    entry_in.last = r.return_last;
    entry_in.user = r.errored | missed;
    entry_in.data = '0;
    for (int index = 0; index < SPINE_COLUMNS; index++) begin
      if (served_columns[index] && r.return_marked && r.return_clean) begin
        entry_in.data = entry_in.data | column_data[index];
      end
    end
    entry_write = '0;
    v.overrun = 1'b0;
    if (r.return_valid) begin
      entry_write[r.write_pointer] = 1'b1;
      v.write_pointer = r.write_pointer == POINTER_BITS'(DRAIN_FIFO_DEPTH - 1) ? '0 : r.write_pointer + 1'b1;
      if (missed && !r.missed) begin
        v.overrun = 1'b1;
        v.missed = 1'b1;
      end
    end

    // OUTPUT REGISTER
    output_load = r.count != '0 && (!r.tvalid || m_axis_tready);
    head = entry[r.read_pointer];
    if (output_load) begin
      v.tdata = head.data;
      v.tlast = head.last;
      v.tuser = head.user;
      v.read_pointer = r.read_pointer == POINTER_BITS'(DRAIN_FIFO_DEPTH - 1) ? '0 : r.read_pointer + 1'b1;
    end
    v.count = r.count + COUNT_BITS'(r.return_valid) - COUNT_BITS'(output_load);
    v.tvalid = output_load | (r.tvalid & ~m_axis_tready);

    // PACKET END
    if (transfer && r.tlast) begin
      v.busy = 1'b0;
      v.ready = 1'b0;
    end

    // RESET
    if (!core_rst_n) begin
      v.busy = 1'b0;
      v.ready = 1'b0;
      v.beat = '0;
      v.credits = '0;
      v.read_column = '0;
      v.request_valid = '0;
      v.return_valid = 1'b0;
      v.write_pointer = '0;
      v.read_pointer = '0;
      v.count = '0;
      v.tlast = 1'b0;
      v.tuser = 1'b0;
      v.drop_count = '0;
      v.overrun = 1'b0;
    end
    if (!rst_n) begin
      v.tvalid = 1'b0;
    end

    rin = v;
  end

  always_ff @(posedge clk) r <= rin;

  // SKID ENTRIES
  for (genvar index = 0; index < DRAIN_FIFO_DEPTH; index++) begin : g_entry
    pkx_gated_register #(
      .WIDTH ($bits(beat_t))
    ) u_entry (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .scan_en (scan_en),
      .enable  (entry_write[index]),
      .d       (entry_in),
      .q       (entry[index])
    );
  end

  // OUTPUTS
  assign read_column = r.read_column;
  assign read_group = r.read_group;
  assign m_axis_tvalid = r.tvalid;
  assign m_axis_tdata = r.tdata;
  assign m_axis_tlast = r.tlast;
  assign m_axis_tuser = r.tuser;
  assign drop_count = r.drop_count;
  assign overrun = r.overrun;

endmodule
