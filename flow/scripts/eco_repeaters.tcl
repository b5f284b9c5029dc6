# Repeaters on long nets over the slew limit, for a round of the timing ECO
#
# A round's configuration sources this file, and flow/scripts/eco.tcl then
# sources that configuration in each of its sessions. It wraps the resizer's
# repair_design, which eco.tcl calls on the extracted wires when a pin is over
# the slew limit. Each net with a pin over the limit whose routed wire is
# longer than eco_repeater_span um first gets a chain of buffers along its
# loads; the resizer's repair_design then runs as before on what is left.
#
# repair_design times each net on its placement estimate, and eco.tcl's own
# step for the misses that it leaves doubles the driver's strength. Neither
# mends a wire whose resistance sets the slew: on the eighth pass the top's
# scan_mode net ran 677 um (456 um of it on M4) from one BUFx24 to the eight
# partitions' scan_mode pins, and read 564 to 2,457 ps at SS against 320.
#
# The chain: the loads on each side of the driver (west and east) are taken
# from the farthest inward, loads closer than eco_repeater_cluster um to the
# previous one sharing a buffer. Each buffer stands at its loads and drives
# them and the next buffer out, and a gap longer than eco_repeater_step um
# between buffers (or from the driver) gets buffers of its own along it.

if {![info exists eco_repeater_span]} {
  set eco_repeater_span 300.0
}
if {![info exists eco_repeater_step]} {
  set eco_repeater_step 150.0
}
if {![info exists eco_repeater_cluster]} {
  set eco_repeater_cluster 20.0
}
if {![info exists eco_repeater_cell]} {
  set eco_repeater_cell BUFx4f_ASAP7_75t_L
}

# Routed length of a net's wire in um, by layer
proc eco_wire_length {net} {
  set wire [$net getWire]
  set lengths [dict create]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set dbu [[ord::get_db_block] getDefUnits]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION ||
        $opcode == $odb::dbWireDecoder_SHORT} {
      set previous ""
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      set layer [[$decoder getLayer] getName]
      if {$previous ne "" && [lindex $previous 0] eq $layer} {
        set length [expr {(abs([lindex $point 0] - [lindex $previous 1]) +
                           abs([lindex $point 1] - [lindex $previous 2])) / double($dbu)}]
        dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
      }
      set previous [list $layer [lindex $point 0] [lindex $point 1]]
    }
  }
  return $lengths
}

# An iterm's place in um, the middle of its pin shapes
proc eco_iterm_xy {iterm} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc eco_sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: no timing pin for $name"
  }
  return $pin
}

# Insert one buffer driving the given STA pins from their net
proc eco_repeater {pins x y name} {
  global eco_repeater_cell
  # The resizer appends a number to the name that it is given
  set inst [insert_buffer -buffer_cell $eco_repeater_cell -load_pins $pins -location [list $x $y] -buffer_name $name]
  if {$inst eq "" || $inst eq "NULL"} {
    error "eco: insert_buffer made no buffer $name"
  }
  return [sta::sta_to_db_inst $inst]
}

# Buffer one side's loads, sorted farthest first; returns the innermost
# buffer's input pin, which stays on the driver's net
proc eco_chain {net_name loads driver_xy side} {
  global eco_repeater_step eco_repeater_cluster
  lassign $driver_xy dx dy
  set clusters {}
  set cluster {}
  set anchor ""
  foreach load $loads {
    lassign $load iterm x y
    if {$anchor ne "" && abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1]) > $eco_repeater_cluster} {
      lappend clusters $cluster
      set cluster {}
      set anchor ""
    }
    if {$anchor eq ""} {
      set anchor [list $x $y]
    }
    lappend cluster $load
  }
  if {[llength $cluster]} {
    lappend clusters $cluster
  }
  set outer ""
  set outer_xy ""
  set count 0
  foreach cluster $clusters {
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach load $cluster {
      lassign $load iterm x y
      lappend pins [eco_sta_pin $iterm]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x [expr {$sx / [llength $cluster]}]
    set y [expr {$sy / [llength $cluster]}]
    # Buffers along a long gap from the previous (outer) buffer
    if {$outer ne ""} {
      lassign $outer_xy ox oy
      set gap [expr {abs($ox - $x) + abs($oy - $y)}]
      set extra [expr {int(ceil($gap / $eco_repeater_step)) - 1}]
      for {set k $extra} {$k >= 1} {incr k -1} {
        set t [expr {double($k) / ($extra + 1)}]
        set inst [eco_repeater [list $outer] [expr {$x + ($ox - $x) * $t}] [expr {$y + ($oy - $y) * $t}] \
          eco_rep_${net_name}_${side}_[incr count]_]
        set outer [eco_sta_pin [$inst findITerm A]]
      }
      lappend pins $outer
    }
    set inst [eco_repeater $pins $x $y eco_rep_${net_name}_${side}_[incr count]_]
    set outer [eco_sta_pin [$inst findITerm A]]
    set outer_xy [list $x $y]
  }
  # Buffers along a long gap to the driver
  if {$outer ne ""} {
    lassign $outer_xy ox oy
    set gap [expr {abs($ox - $dx) + abs($oy - $dy)}]
    set extra [expr {int(ceil($gap / $eco_repeater_step)) - 1}]
    for {set k $extra} {$k >= 1} {incr k -1} {
      set t [expr {double($k) / ($extra + 1)}]
      set inst [eco_repeater [list $outer] [expr {$dx + ($ox - $dx) * $t}] [expr {$dy + ($oy - $dy) * $t}] \
        eco_rep_${net_name}_${side}_[incr count]_]
      set outer [eco_sta_pin [$inst findITerm A]]
    }
  }
  return $count
}

proc eco_repeat_long_nets {} {
  global eco_repeater_span reports
  set block [ord::get_db_block]
  set report $reports/eco_repeaters_$::env(ECO_MODE)_$::env(ECO_CORNER).txt
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for the slew miss at $inst_name/$pin_name"
    }
    set net [[$inst findITerm $pin_name] getNet]
    dict set nets [$net getName] $net
  }
  set buffers 0
  set out [open $report a]
  dict for {name net} $nets {
    set lengths [eco_wire_length $net]
    set total 0.0
    dict for {layer length} $lengths {
      set total [expr {$total + $length}]
    }
    if {$total <= $eco_repeater_span} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: net $name is over the slew limit and has no driving cell"
    }
    set driver_xy [eco_iterm_xy $driver]
    set west {}
    set east {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [eco_iterm_xy $iterm] x y
      set distance [expr {abs($x - [lindex $driver_xy 0]) + abs($y - [lindex $driver_xy 1])}]
      if {$x < [lindex $driver_xy 0]} {
        lappend west [list $iterm $x $y $distance]
      } else {
        lappend east [list $iterm $x $y $distance]
      }
    }
    set count 0
    set safe [regsub -all {[^A-Za-z0-9_]} $name _]
    foreach side {west east} {
      set loads [lsort -real -decreasing -index 3 [set $side]]
      incr count [eco_chain $safe $loads $driver_xy $side]
    }
    incr buffers $count
    set line [format "eco: net %s, %.0f um routed (%s), driven by %s: %d repeaters" $name $total \
      [join [lmap {layer length} $lengths {format "%s %.0f" $layer $length}] ", "] \
      [[$driver getInst] getName] $count]
    puts $line
    puts $out $line
  }
  close $out
  puts "eco: $buffers repeaters on [dict size $nets] nets over the slew limit, those longer than $eco_repeater_span um"
}

# eco.tcl calls repair_design when a pin is over the slew or capacitance
# limit; the repeaters go in first
if {[info commands ::eco_resizer_repair_design] eq "" && [info commands ::repair_design] ne ""} {
  rename ::repair_design ::eco_resizer_repair_design
  proc ::repair_design {args} {
    eco_repeat_long_nets
    ::eco_resizer_repair_design {*}$args
  }
}
