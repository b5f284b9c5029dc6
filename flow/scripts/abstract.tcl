# Partition views for the top

source [file dirname [info script]]/platform.tcl
source $::env(FLOW_CFG)
source $platform_dir/liberty_suppressions.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# Read this corner's libraries alone. With several corners loaded, every view
# gets the slow corner's clock-to-output, which hides hold misses at the top.
set tag [dict get $corners $corner]
foreach vt $vt_flavours {
  foreach lib [liberty_files $tag $vt] {
    read_liberty $lib
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(PARTITION_DB)
set block [ord::get_db_block]

# Read the flow's constraints, in which scan_mode and scan_en are free, so
# that the view has arcs on the functional clocks and on scan_clk alike: the
# top's functional mode then finds the pclk and core_clk arcs and its shift
# mode the scan_clk arcs of the scan and link pins. A view written in the
# functional mode alone carried no scan_clk arc, and the top's shift mode then
# timed the partitions' scan_out pins from pclk. The input drivers are left
# out: write_timing_model counts a driving cell into every arc, which makes
# the top's hold look better than flat timing by the driver's delay.
set ::env(SIGNOFF_MODE) flow
set sdc_in [open $::env(FLOW_SDC)]
set view_sdc $views/${top_module}_$corner.sdc
set sdc_out [open $view_sdc w]
foreach line [split [read $sdc_in] \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    continue
  }
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out

# A block with its clock tree is timed with propagated clocks
set clock_tree [expr {[info exists ::env(PARTITION_CLOCK_TREE)] && $::env(PARTITION_CLOCK_TREE)}]
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Read the routed block's extracted wires, or estimate them from placement
# once the cells are placed
if {[info exists ::env(PARTITION_SPEF)]} {
  read_spef $::env(PARTITION_SPEF)
  puts "views: wires from $::env(PARTITION_SPEF)"
  set unplaced -1
} else {
  set unplaced [llength [lmap inst [$block getInsts] { expr {[$inst isPlaced] ? [continue] : 1} }]]
}
if {$unplaced > 0} {
  puts "views: $unplaced instances are unplaced, so the timing view has no wire delay"
} elseif {$unplaced == 0} {
  estimate_parasitics -placement
}

# Write the timing model of this corner
set lib_file $views/${top_module}_$corner.lib
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $lib_file
puts "views: wrote $lib_file"

# Drop the clock tree paths of a block without a tree. Its arcs count from an
# ideal clock, but the model still records the unbuffered clock nets' delay
# (up to 1.8 ns), which the top's ideal timing then takes off every arc.
if {!$clock_tree} {
  set file [open $lib_file]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set group {}
  set depth 0
  set dropped 0
  foreach line $lines {
    if {!$depth && [regexp {^\s*timing\(\) \{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$depth} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {!$depth} {
        if {[regexp {timing_type : (min|max)_clock_tree_path} [join $group \n]]} {
          incr dropped
        } else {
          lappend kept {*}$group
        }
      }
      continue
    }
    lappend kept $line
  }
  set file [open $lib_file w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "views: dropped $dropped clock tree paths, because the block has no clock tree yet"
}

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top_module.lef
  puts "views: wrote $views/$top_module.lef"
}
