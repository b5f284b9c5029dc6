# Grid trial for the top (not a flow stage, and not a sign-off check): static
# drop of one supply on a placed top whose grid is ripped up and built again
# by build_top_grid (flow/scripts/top_grid.tcl), so that a mesh setting can be
# judged on placed cells before a whole top is rebuilt for it.
#
#   env FLOW_CFG=flow/atu_top.cfg.tcl TRIAL_DB=<placed top .odb>
#       TRIAL_VIEWS=<partition views folder> TRIAL_NET=VSS|VDD
#       TRIAL_OUT=<folder> [TRIAL_M8="width 1.6 pitch 20.0 band_strap 1"]
#       openroad -no_init -no_splash -exit -threads 2 flow/trials/top_grid_ir.tcl
#
# TRIAL_M8 overrides the configuration's M8 mesh. The model: instance power at
# the slow corner from the session's own timing at an input activity of 0.3;
# the SRAMs and the partitions, whose views carry no power, at 5.85 mW and
# 3.71 mW each, the figures of the fifth pass's sign-off IR run; M8 and M9 at
# 0.401 ohm a square; the supply fed over its M9 pins, which lie under the
# bump columns. The run that decided the seventh pass's mesh is in
# runs/seventh_pass_grid.rst.

source [file dirname [info script]]/../scripts/platform.tcl
source $::env(FLOW_CFG)
source $platform_dir/liberty_suppressions.tcl
source [file dirname [info script]]/../scripts/top_grid.tcl
foreach vt $vt_flavours {
  foreach lib [liberty_files SS $vt] {
    read_liberty $lib
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $::env(TRIAL_VIEWS)/${partition_master}_slow.lib
read_db $::env(TRIAL_DB)
read_sdc [file dirname [info script]]/../sdc/atu_top.sdc
source $platform_dir/setRC.tcl
if {[info exists ::env(TRIAL_M8)]} {
  set mesh_m8 $::env(TRIAL_M8)
}
puts "trial: M8 mesh $mesh_m8"

# Rip the grid up and build it again
pdngen -ripup
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
build_top_grid

set tech [ord::get_db_tech]
set block [ord::get_db_block]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance 0.401
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set macro_power [dict create $sram_master 5.85e-3 $partition_master 3.71e-3]
set macro_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $macro_power $master]
    incr macro_count
  }
}
if {$macro_count != 18} {
  error "trial: $macro_count macros given power, 18 expected"
}
set_power_activity -input -activity 0.3
set net $::env(TRIAL_NET)
file mkdir $::env(TRIAL_OUT)
analyze_power_grid -net $net -voltage_file $::env(TRIAL_OUT)/$net.voltage.csv
