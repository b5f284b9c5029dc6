# Synthesis

yosys -import
source [file dirname [info script]]/platform.tcl
source $::env(FLOW_CFG)
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports

# Read the kit's cells and macros as black boxes
set synth_libs [liberty_files SS $synth_vt]
foreach vt $vt_flavours {
  foreach lib [liberty_files SS $vt] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
  }
}
foreach macro $macros {
  read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/$macro.lib
}

# Read the RTL
foreach file $::env(RTL_FILES) {
  read_verilog -defer -sv -nooverwrite $file
}
hierarchy -check -top $top_module

# Keep hardened partitions as black boxes from their RTL ports
foreach module $black_boxes {
  blackbox $module
}
hierarchy -check -top $top_module

# Mark synchronizer flops so that scan insertion leaves them plain
yosys proc
foreach module $plain_flop_modules {
  setattr -set scan_exempt 1 =$module/t:\$*dff* =\$paramod\\$module\\*/t:\$*dff*
}

# Keep the registers that the rtl check must pair
# A register that is loaded only with a constant and has no reset would fold
# into that constant in opt_dff and leave its RTL register without a partner.
# A start value of 0 keeps the flop and stays out of the netlist. A kept wire
# names its flops ahead of an alias that sorts first.
if {[info exists keep_flop_wires]} {
  foreach wires $keep_flop_wires {
    setattr -set init 1'b0 $wires
  }
}
if {[info exists register_name_wires]} {
  foreach wires $register_name_wires {
    setattr -set keep 1 $wires
  }
}

# Elaborate and optimize
# FSM recoding is off and no flop moves into a memory read port, so that every
# register keeps its RTL encoding and name for the rtl check.
synth -flatten -noabc -nofsm -nordff -top $top_module -extra-map +/choices/kogge-stone.v
chformal -remove
opt -purge

# Name each flop after its output
yosys rename -wire t:\$_*DFF*

# Map flops
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex $synth_libs end] {*}$dont_use_args
opt

# Map logic for delay
set constraints $results/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $buffer_cell"
puts $file "set_load $abc_load"
close $file
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
setundef -zero
abc -D $synth_period {*}$liberty_args {*}$dont_use_args -constr $constraints
splitnets
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell $tie_hi_cell H -locell $tie_lo_cell L
insbuf -buf $buffer_cell A Y
opt_clean -purge

# Report and write the netlist
tee -q -o $reports/synth_check.txt check -assert -mapped
tee -q -o $reports/synth_stat.txt stat -liberty [lindex $synth_libs 0] {*}$liberty_args
tee -q -o $results/1_synth.plain.txt select -list a:scan_exempt
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
