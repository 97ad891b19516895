set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "pkx_top.sdc: unknown mode $mode"
}

# CLOCKS
# Times are in ps and loads in fF, the units of the ASAP7 libraries. Both
# clocks come from one source with rising edges aligned, so they stay
# in one timing group and every transfer between them is timed.
if {$mode eq "func"} {
  set core_period 1000
  set register_period 2000
} else {
  set core_period 10000
  set register_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name s_axil_aclk -period $register_period [get_ports s_axil_aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get 10% in place of 5%.
foreach sram {fakeram7_64x256 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# MODE
# Scan shift runs only in the shift mode, so the functional mode holds the
# shift enable low and the shift mode holds it high.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival s_axil_aclk]

set pixel_inputs [get_ports pix_*]
set stream_inputs [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser}]
set register_inputs [get_ports {
  s_axil_aresetn s_axil_awvalid s_axil_awaddr[*] s_axil_awprot[*]
  s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready
  s_axil_arvalid s_axil_araddr[*] s_axil_arprot[*] s_axil_rready
}]
set register_outputs [get_ports {
  s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
  s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]
}]
set other_inputs [get_ports {rst_n scan_en scan_in[*]}]
set other_outputs [get_ports {scan_out[*]}]

if {$mode eq "func"} {
  set pixel_budget 450
  set stream_budget 500
  set register_budget 1100
  set other_budget 500
} else {
  set pixel_budget 4000
  set stream_budget 4000
  set register_budget 4000
  set other_budget 4000
}

# PIXEL INPUT
set_input_delay {*}$core_clock -max $pixel_budget $pixel_inputs
set_input_delay {*}$core_clock -min 0 $pixel_inputs

# RESULT STREAM
set_input_delay {*}$core_clock -max $stream_budget $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max $stream_budget $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# REGISTER PORT
# Each input's reference pin is the register nearest the clock's mean
# arrival. In r10 sign-off that was u_registers.limits[12], the capture
# flop of s_axil_wdata[12] itself: its early and late arrivals differ by
# the 5% derates of a 480 ps clock path (65 ps at SS), with no
# reconvergence credit, and hold missed by 8.0 ps, while the flow's
# reference at global route (u_registers.s_axil_arready) read +30.9 ps.
# The flow's repair stages therefore set PKX_REGISTER_HOLD_MARGIN and
# repair these inputs against a minimum delay that much lower. Sign-off
# leaves it unset and reads the budget as written.
set register_hold_margin 0
if {[info exists ::env(PKX_REGISTER_HOLD_MARGIN)]} {
  set register_hold_margin $::env(PKX_REGISTER_HOLD_MARGIN)
}
set_input_delay {*}$register_clock -max $register_budget $register_inputs
set_input_delay {*}$register_clock -min [expr {-$register_hold_margin}] $register_inputs
set_output_delay {*}$register_clock -max $register_budget $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# RESET AND SCAN
set_input_delay {*}$core_clock -max $other_budget $other_inputs
set_input_delay {*}$core_clock -min 0 $other_inputs
set_output_delay {*}$core_clock -max $other_budget $other_outputs
set_output_delay {*}$core_clock -min 0 $other_outputs

# SCAN INPUTS IN THE FUNCTIONAL MODE
# Every load of a scan_in bit is the scan input (SI) of a scan flop, at the
# top or inside a tile, and every such flop takes SI only while its scan
# enable is high. The functional mode holds scan_en low, so no scan_in bit
# reaches a register's state in this mode, and its setup paths at 1 ns are
# false. Their hold checks stay, and so do the paths into the AXI4-Lite
# registers' chain, which sign-off wants bounded as a crossing. The shift
# mode times these paths in full. checks/scan_in_cone.py proves the
# structure on the routed netlists of both levels (make check-scan-in-cone).
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports {scan_in[*]}] -to [get_clocks clk]
}
