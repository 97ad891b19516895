{
 "top": "pkx_top",
 "files": [
  "rtl/pkx_pkg.sv",
  "rtl/pkx_lane_pkg.sv",
  "rtl/pkx_top_pkg.sv",
  "rtl/pkx_clock_gate.sv",
  "rtl/pkx_reciprocal.sv",
  "rtl/pkx_lane_moments.sv",
  "rtl/pkx_lane_multiplier.sv",
  "rtl/pkx_lane.sv",
  "rtl/pkx_tile.sv",
  "rtl/pkx_gated_register.sv",
  "rtl/pkx_line_buffer.sv",
  "rtl/pkx_state_ram.sv",
  "rtl/pkx_feeder.sv",
  "rtl/pkx_records.sv",
  "rtl/pkx_status.sv",
  "rtl/pkx_registers.sv",
  "rtl/pkx_drain.sv",
  "rtl/pkx_spine_column.sv",
  "rtl/pkx_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "s_axil_aclk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "s_axil_aresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "pkx_top_tb",
  "files": [
   "rtl/sim/fakeram7_64x256.sv",
   "rtl/sim/fakeregfile_64x64.sv",
   "tb/pkx_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=back_to_back",
   "+test=stall",
   "+test=limits",
   "+test=restart",
   "+test=reset_drain",
   "+test=resets",
   "+test=registers",
   "+test=peaks",
   "+test=protocol"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/pkx_model.py",
 "macros": [
  "fakeram7_64x256",
  "fakeregfile_64x64",
  "pkx_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/pkx_top/setup.tcl",
  "sdc": [
   "constraints/pkx_top.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
