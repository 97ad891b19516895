// Checker that every state read of a tile is written back within the bound.
module pkx_state_latency_check
  import pkx_pkg::*;
#(
  parameter int BOUND = 60  // cycles from st_rd_valid to the st_wr_valid of the same window
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  win_valid,
  input logic                  win_first,
  input logic [GROUP_BITS-1:0] win_group,
  input logic                  st_rd_valid,
  input logic [GROUP_BITS-1:0] st_rd_group,
  input logic                  st_wr_valid,
  input logic [GROUP_BITS-1:0] st_wr_group
);

  // The lanes are in order, so reads and writes are matched to windows by
  // order rather than by group alone. With rows shorter than the pipeline,
  // as in the protocol runs, several windows of one group are in flight.
  int                    bound = BOUND;
  string                 tile_name;
  bit                    armed = 1'b0;
  longint                cycle = 0;
  longint                largest = 0;
  longint                distance;
  logic [GROUP_BITS-1:0] window_group [$];  // windows in flight, oldest first
  bit                    window_reads [$];
  logic [GROUP_BITS-1:0] owed_group [$];    // windows whose read is still to come
  logic [GROUP_BITS-1:0] read_group [$];    // reads still to be written back
  longint                read_cycle [$];

  initial begin
    tile_name = $sformatf("%m");
    if ($value$plusargs("state_latency_bound=%d", bound)) begin
      $display("state read to write-back bound of %0d cycles in %s", bound, tile_name);
    end
  end

  function automatic void fail(string reason);
    $display("BENCH FAIL %s in %s (cycle %0d)", reason, tile_name, cycle);
    $finish;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;

    // RESET
    // Nothing is judged before the first reset, and a reset drops every
    // window in flight.
    if (rst_n !== 1'b1) begin
      armed = armed | (rst_n === 1'b0);
      window_group.delete();
      window_reads.delete();
      owed_group.delete();
      read_group.delete();
      read_cycle.delete();
    end else if (armed) begin

      // WRITE
      if (st_wr_valid === 1'b1) begin
        if (window_group.size() == 0) fail($sformatf("state write of group %0d with no window in flight", st_wr_group));
        else if (window_group[0] != st_wr_group) begin
          fail($sformatf("state write of group %0d where the oldest window has group %0d", st_wr_group, window_group[0]));
        end else if (window_reads[0]) begin
          if (read_group.size() == 0) fail($sformatf("state write-back of group %0d before its read", st_wr_group));
          else begin
            distance = cycle - read_cycle[0];
            if (distance > largest) begin
              largest = distance;
              $display("state read to write-back in %0d cycles, the largest so far in %s", largest, tile_name);
            end
            void'(read_group.pop_front());
            void'(read_cycle.pop_front());
          end
        end
        if (window_group.size() > 0) begin
          void'(window_group.pop_front());
          void'(window_reads.pop_front());
        end
      end

      // READ
      if (st_rd_valid === 1'b1) begin
        if (owed_group.size() == 0) fail($sformatf("state read of group %0d with no window owing one", st_rd_group));
        else if (owed_group[0] != st_rd_group) begin
          fail($sformatf("state read of group %0d where the oldest window owing one has group %0d", st_rd_group, owed_group[0]));
        end
        if (owed_group.size() > 0) void'(owed_group.pop_front());
        read_group.push_back(st_rd_group);
        read_cycle.push_back(cycle);
      end

      // WINDOW
      // Windows of the profile's first center row write without a read.
      if (win_valid === 1'b1) begin
        window_group.push_back(win_group);
        window_reads.push_back(win_first !== 1'b1);
        if (win_first !== 1'b1) owed_group.push_back(win_group);
      end

      // BOUND
      if (read_cycle.size() > 0 && cycle - read_cycle[0] >= bound) begin
        fail($sformatf("state read of group %0d has no write-back within %0d cycles", read_group[0], bound));
      end
    end
  end

endmodule

// Every copy of the tile, in the own check's build of the bench only. The
// sign-off bench stays at the ports of pkx_top.
bind pkx_tile pkx_state_latency_check u_state_latency_check (.*);
