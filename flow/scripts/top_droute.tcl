# Top detailed routing

source [file dirname [info script]]/open.tcl
set views $::env(PARTITION_VIEWS)

# Read the partition's timing views, one per corner
foreach corner {slow fast} {
  read_liberty -corner $corner $views/${partition_master}_$corner.lib
}
set ::clock_tree_built 1
open_stage 7_grt.odb
set_propagated_clock [all_clocks]

# Cut the core grid's M5 straps back from the partitions' pin edges, where
# wires into those pins cannot clear their ends (see trim_straps.tcl)
source [file dirname [info script]]/trim_straps.tcl
trim_straps_at_partitions $partition_master $sram_halo 0.5
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/route_pdn_$net.rpt
}

# Route in detail on the global routes' guides, at the level's thread count
set stage_threads [thread_count]
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
set_thread_count $stage_threads

# Check antennas and connectivity on the final wires
set antenna_violations [check_antennas -report_file $reports/route_antennas.txt]
puts "route: $antenna_violations nets break an antenna rule after detailed routing"
if {![design_is_routed]} {
  error "nets are left unrouted"
}
report_design_area

write_db $results/8_route.odb
