# Hand-off views of the finished top: a timing model for one corner a
# session, and its abstract

source [file dirname [info script]]/platform.tcl
source $::env(FLOW_CFG)
source $platform_dir/liberty_suppressions.tcl
set corner $::env(VIEW_CORNER)
set results $::env(FLOW_RESULTS)
set views $::env(VIEWS_DIR)
set partition_views $::env(PARTITION_VIEWS)
file mkdir $views

source [file dirname [info script]]/views_common.tcl

# Read this corner's libraries alone, the partition's view of the same corner
# among them
read_corner_libraries $corner
read_liberty $partition_views/${partition_master}_$corner.lib
read_db $results/final.odb

# The flow's constraints leave scan_mode and scan_en free, so the model holds
# the functional and the scan arcs alike. The input drivers are left out:
# write_timing_model counts a driving cell into every arc.
set ::env(SIGNOFF_MODE) flow
set ::env(SIGNOFF_ROLE) $corner
set view_sdc $views/${top_module}_$corner.sdc
write_view_sdc $::env(FLOW_SDC) $view_sdc

set ::clock_tree_built 1
read_spef $results/final.spef
read_sdc $view_sdc
set_propagated_clock [all_clocks]

set lib_file $views/${top_module}_$corner.lib
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $lib_file
puts "top views: wrote $lib_file"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top_module.lef
  puts "top views: wrote $views/$top_module.lef"
}
