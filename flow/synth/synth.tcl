yosys -import

set design $::env(DESIGN)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(REPORT_DIR)
set lib_dir $::env(LIB_DIR)
set threads $::env(NUM_THREADS)
file mkdir $reports

# LIBRARIES
# Logic and flops are mapped to LVT at the slow corner. SLVT is left to timing
# repair in placement, which keeps its share under the specification's limit.
set vt L
set vt_name LVT
set cell_libs {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt_name}_SS_nldm_*.lib]
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_${vt_name}_SS_nldm_*.lib]
lappend cell_libs $seq_lib

# Cells that the RTL instantiates (clock gates) may be of any flavour.
foreach lib [glob $lib_dir/asap7sc7p5t_*VT_SS_nldm_*.lib] {
  read_liberty -lib -ignore_miss_func $lib
}
foreach lib [split [string trim [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]]] {
  if {$lib ne ""} { read_liberty -lib $lib }
}

# Kept out of mapping: cells without a scan twin (DFFHQx4 has Q, the SDFH
# family only QN), asynchronous and negative-edge flops, and the narrow
# x1p and xp sizes that the kit reserves to ease congestion.
set dont_use {
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* ASYNC_* DHL* DLL*
  SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# READ
read_slang -j $threads -D SYNTHESIS --keep-hierarchy --top $design {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# KEPT COPIES
# Registers that the RTL copies on purpose, one set for each spine column
# and tile, are kept apart. Merged, one flop would drive every column.
foreach module [expr {[info exists ::env(SYNTH_KEEP_MODULES)] ? $::env(SYNTH_KEEP_MODULES) : ""}] {
  select -assert-min 1 $module/t:\$dff
  setattr -set keep 1 $module/t:\$dff
}

# COARSE
synth -top $design -booth -run :fine
opt -purge

# FINE
# Prefix (Kogge-Stone) carry chains in place of ripple carry, because the
# moment and multiplier adders sit on one-cycle paths at 1.0 GHz.
synth -top $design -booth -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# REGISTER NAMES
# Flops are named after the register bits they hold while the hierarchy
# still stands, so that after flattening every flop keeps the path of the
# module that declares it (u_lane_0.u_reciprocal.r[12]). Packed struct
# fields do not survive elaboration, so placement finds the lane's
# registers by module instance.
splitnets
yosys rename -wire {t:$_*DFF*}
flatten
opt -purge

# FLOPS
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# LOGIC
setundef -zero
# ABC sizes for a BUFx2 driver and four BUFx2 inputs of load on every net.
set constr [file join $reports abc.constr]
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$vt"
puts $handle "set_load 3.898"
close $handle
set period_ps $::env(CLOCK_PERIOD_PS)
set liberty_args {}
foreach lib $cell_libs { lappend liberty_args -liberty $lib }
abc -D $period_ps -constr $constr {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt H -locell TIELOx1_ASAP7_75t_$vt L
insbuf -buf BUFx2_ASAP7_75t_$vt A Y

# CHECKS
tee -o $reports/synth_check.txt check -mapped
check -assert -mapped
tee -q -o $reports/synth_stat.txt stat {*}$liberty_args -liberty [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]

# CELL COUNT
proc count_cells {selection} {
  return [lindex [tee -q -s result.string select -count {*}$selection] 0]
}
set counts [list \
  cells [count_cells {t:*}] \
  flops [count_cells {t:DFF* t:SDF*}] \
  clock_gates [count_cells {t:ICG*}] \
  buffers [count_cells {t:BUF* t:HB*}] \
  ties [count_cells {t:TIE*}] \
  lvt [count_cells {t:*_ASAP7_75t_L}] \
  rvt [count_cells {t:*_ASAP7_75t_R}] \
  slvt [count_cells {t:*_ASAP7_75t_SL}]]
set handle [open $reports/synth_cells.txt w]
foreach {key value} $counts { puts $handle "$key $value" }
close $handle

write_verilog -noattr -noexpr -nohex -nodec $netlist
