# Global and detailed routing

source [file dirname [info script]]/open.tcl
set ::clock_tree_built 1
open_stage 6_cts.odb
set_propagated_clock [all_clocks]

# Add the shift mode's hold budgets to the flow's. The shift mode times the
# core-side and link ports against scan_clk, from the mean arrival of every
# register, and with the flow's budgets alone 276 inputs missed hold in that
# mode by up to 41 ps after routing, too many for an ECO to route.
set shift_clock [at_mean_arrival scan_clk]
set budget_ports {req_* rsp_* miss_* fill_* inv_ack}
set shift_inputs [get_ports -quiet -filter "direction == input" $budget_ports]
set shift_outputs [get_ports -quiet -filter "direction == output" $budget_ports]
if {[llength $shift_inputs]} {
  set_input_delay {*}$shift_clock -add_delay -min 30.0 $shift_inputs
  set_output_delay {*}$shift_clock -add_delay -min 0.0 $shift_outputs
}

set repair_dont_use [lsearch -all -inline -not -exact $dont_use_cells SDF*]
lappend repair_dont_use *_ASAP7_75t_R
set_dont_use $repair_dont_use
# Hold repair may use the kit's hold buffers (see eco.tcl)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_SL}]
if {![info exists hold_margin]} {
  set hold_margin 10
}

# Route globally, keeping part of each layer free for the detailed router.
# Pin access crowds M2 and M3, where the detailed router's first pass found
# most of its violations with a quarter kept free on every layer.
foreach {layer share} {M2 0.5 M3 0.4 M4 0.15 M5 0.15} {
  set_global_routing_layer_adjustment $layer $share
}
pin_access
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# Repair slew and timing on global-route wires, then route the moved nets again
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_end_percent
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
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
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
report_design_area
write_guides $results/route.guide
write_db $results/7_grt.odb

# Check antennas on the global routes
set antenna_violations [check_antennas -report_file $reports/grt_antennas.txt]
puts "route: $antenna_violations nets break an antenna rule after global routing"
if {$antenna_violations} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
}

# Route in detail at the level's thread count
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
set_thread_count $::env(THREADS)

# Check antennas and connectivity on the final wires
set antenna_violations [check_antennas -report_file $reports/route_antennas.txt]
puts "route: $antenna_violations nets break an antenna rule after detailed routing"
if {![design_is_routed]} {
  error "nets are left unrouted"
}
report_design_area

write_db $results/8_route.odb
