# Top global routing

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/fences.tcl
set views $::env(PARTITION_VIEWS)

# Read the partition's timing views, one per corner
foreach corner {slow fast} {
  read_liberty -corner $corner $views/${partition_master}_$corner.lib
}
set ::clock_tree_built 1
open_stage 6_cts.odb
set_propagated_clock [all_clocks]

set repair_dont_use [lsearch -all -inline -not -exact $dont_use_cells SDF*]
lappend repair_dont_use *_ASAP7_75t_R
set_dont_use $repair_dont_use
# Hold repair may use the kit's hold buffers (see eco.tcl): most of the top's
# hold delay pads the port-link inputs, about 230 ps each at SS.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_SL}]
if {![info exists hold_margin]} {
  set hold_margin 10
}
if {![info exists route_adjustment]} {
  set route_adjustment 0.10
}

# Route globally, keeping part of each layer free for the detailed router.
# The first pass is allowed to end congested, so that its map and worst paths
# can be judged; the overflow figure is printed for that.
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
pin_access
global_route -congestion_report_file $reports/grt_congestion.rpt -congestion_iterations 10 \
  -allow_congestion -verbose
estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# Repair slew and timing on global-route wires, then route the moved nets again
repair_design
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_end_percent
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair_timing.rpt
estimate_parasitics -global_routing

# Report timing on global-route wires
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -digits 1 \
    -fields {slew cap fanout} > $reports/grt_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1 > $reports/grt_hold_$corner.txt
  report_checks -path_delay max -corner $corner -group_path_count 5 -endpoint_path_count 1 \
    -format json > $reports/grt_worst_$corner.json
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
report_design_area

# Check antennas on the global routes
set antenna_violations [check_antennas -report_file $reports/grt_antennas.txt]
puts "route: $antenna_violations nets break an antenna rule after global routing"
if {$antenna_violations} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
}
write_guides $results/route.guide
write_db $results/7_grt.odb
