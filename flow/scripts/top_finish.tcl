# Top fill and final checks

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/fences.tcl
set views $::env(PARTITION_VIEWS)

# Read the partition's timing views, one per corner
foreach corner {slow fast} {
  read_liberty -corner $corner $views/${partition_master}_$corner.lib
}
set ::clock_tree_built 1
open_stage 9_eco.odb
set_propagated_clock [all_clocks]

# The top was floorplanned on the placed partition's abstract, whose pins are
# the routed partition's but whose obstructions lack the SLVT implant layers of
# the routed abstract that sign-off and the GDS read. Give every partition the
# routed abstract's master. The copy gets its own name, since read_lef names
# the library after the file and the placed abstract's library keeps its own.
set placed_master [[ord::get_db] findMaster $partition_master]
set routed_lef $results/${partition_master}_routed.lef
file copy -force $views/$partition_master.lef $routed_lef
read_lef -library $routed_lef
set routed_master [[[ord::get_db] findLib [file rootname [file tail $routed_lef]]] findMaster $partition_master]
if {$routed_master eq "NULL"} {
  error "finish: $routed_lef holds no $partition_master"
}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    if {![$inst swapMaster $routed_master]} {
      error "finish: [$inst getName] does not take the routed abstract's master"
    }
    incr swapped
  }
}
puts "finish: $swapped partitions take the routed abstract's master"
# With both masters in the database, a lookup by name (DEF reading among
# them) finds the placed abstract's, so the database keeps the routed one only
odb::dbMaster_destroy $placed_master
set found [[ord::get_db] findMaster $partition_master]
if {$found eq "NULL" || [[$found getLib] getName] ne [[$routed_master getLib] getName]} {
  error "finish: the database still finds a $partition_master master other than the routed abstract's"
}

# The ECO locks every cell that was placed before its repairs, including the
# cells that repair_timing resizes, so a widened cell can be left over its
# neighbour. Find each overlap in the rows, let only the overlapping cells
# move, and route again the nets of the cells that moved.
proc overlapping_cells {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set found {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set last_end -1
    set last_inst ""
    foreach cell $cells {
      lassign $cell x0 x1 inst
      if {$x0 < $last_end} {
        dict set found [$inst getName] $inst
        dict set found [$last_inst getName] $last_inst
      }
      if {$x1 > $last_end} {
        set last_end $x1
        set last_inst $inst
      }
    }
  }
  return [dict values $found]
}

set overlapping [overlapping_cells]
puts "finish: [llength $overlapping] cells overlap another cell after the ECO"
if {[llength $overlapping]} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $overlapping && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched {}
  foreach inst $overlapping {
    if {[$inst getLocation] eq [dict get $before [$inst getName]]} {
      continue
    }
    puts "finish: [$inst getName] moved from [dict get $before [$inst getName]] to [$inst getLocation]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "finish: [dict size $touched] nets to route again"
  global_route -end_incremental
  if {[llength [overlapping_cells]]} {
    error "finish: cells still overlap after legalization"
  }
  if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
  }
  detailed_route -output_drc $reports/finish_drc.rpt -verbose 1
  set_thread_count $::env(THREADS)
}

# Fill every gap in the rows. The placer takes the fillers of a gap's own
# threshold voltage, so every flavour needs its own (the clock tree's SLVT
# buffers too). Decap cells are left out because, placed after routing,
# their metal can break spacing to the wires.
if {![info exists fill_cells]} {
  set fill_cells {}
  foreach vt $vt_flavours {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Check antennas and routing
set antenna_violations [check_antennas -report_file $reports/final_antennas.txt]
puts "finish: $antenna_violations nets break an antenna rule"
if {![design_is_routed]} {
  error "nets are left unrouted"
}
report_design_area

# Write the database and DEF before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Extract the wires and read them at both corners; the rules have one set
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/final.spef
}

# Report timing on extracted wires
set summary [open $reports/final_timing.txt w]
puts $summary [format "%-6s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner {slow fast} {
  puts $summary [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $summary
puts [exec cat $reports/final_timing.txt]
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -digits 1 \
    -fields {slew cap fanout} > $reports/final_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1 \
    -format full_clock_expanded > $reports/final_hold_$corner.txt
  report_checks -path_delay max -corner $corner -group_path_count 5 -endpoint_path_count 1 \
    -format json > $reports/final_worst_$corner.json
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

# Report the clock arrivals at the registers, the partitions' core_clk pins
# and the SRAM clock pins at each corner
proc arrival {pin corner} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $found core_clk $corner] * 1e12}]
}
set report [open $reports/final_clock.txt w]
puts $report [format "%-10s %-6s %6s %8s %8s %8s %8s" clock corner sinks min mean max spread]
set means {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set arrivals {}
  dict for {pin corner_times} $pins {
    dict for {corner time} $corner_times {
      dict lappend arrivals $corner [expr {$time * 1e12}]
    }
  }
  dict for {corner times} $arrivals {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $clock $corner $mean
    puts $report [format "%-10s %-6s %6d %8.1f %8.1f %8.1f %8.1f" \
      $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
  }
}
puts $report ""
puts $report [format "%-30s %8s %8s %12s %12s" "core_clk macro pin" slow fast "slow - mean" "fast - mean"]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $partition_master || ref_name == $sram_master"] \
  -filter "name == core_clk || name == clk"] {
  set slow [arrival $pin slow]
  set fast [arrival $pin fast]
  puts $report [format "%-30s %8.1f %8.1f %12.1f %12.1f" [get_full_name $pin] $slow $fast \
    [expr {$slow - [dict get $means core_clk slow]}] [expr {$fast - [dict get $means core_clk fast]}]]
}
close $report
puts [exec cat $reports/final_clock.txt]
