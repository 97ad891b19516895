source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl

pkx::open_stage 5_1_groute ""
pkx::set_routing $min_routing_layer $max_routing_layer $min_clock_layer $layer_adjustment

# DETAILED ROUTE
set drc_report $pkx::reports/5_route.drc.rpt
detailed_route -verbose 1 \
  -output_drc $drc_report \
  -drc_report_iter_step 10

set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$violations} { pkx::fail "detailed route left $violations violations, see $drc_report" }

# ANTENNAS
# ASAP7 has no antenna rules and no diode cell, so this check should find
# nothing, and a violation would stop the flow.
set antenna_nets [check_antennas -report_file $pkx::reports/5_route.antenna.rpt]
if {$antenna_nets} { pkx::fail "$antenna_nets nets break the antenna rules" }

pkx::save_stage 5_route
