# The top's sixth ECO round: the clock trunks routed again on their clock
# layers
#
# The fifth round set the trunk rule's spacing on M6 and M7 to
# eco_trunk_spacing um and stripped the 35 trunk nets for its one detailed
# route (flow/scripts/top_eco_trunk.tcl). Their global routes lay on M6 and M7
# as before, but every other net kept its wires, and the signal nets' M6 and
# M7 wires beside the trunks' old corridors stood where the wider rule no
# longer fits a trunk. The router took long stretches of the trunks down to
# M2 to M4: core_clk_trunk_pair00_1_net ran 91.8 of its 103.0 um there, against
# 1.6 um after the fourth round, and core_clk reached the partitions' registers
# 15.2 ps later at TT (Eighth pass: the top's fifth ECO round).
#
# This round routes every net globally afresh, as the fifth round's trunk step
# does, finds every other net that has an M6 or M7 wire within
# eco_corridor_margin um of a trunk's guides on those layers, strips the wires
# of those nets and of the trunks, and routes them again together in one
# detailed route, so that the trunks and their neighbours share the corridors
# as in the top's first route. It changes no cell and no rule. What it
# stripped is written to reports/eco_reroute.txt, and the trunks' wire length
# on each layer, before and after, to reports/eco_reroute_trunks_*.txt.

source [file dirname [info script]]/platform.tcl
source $::env(FLOW_CFG)
set results $::env(FLOW_RESULTS)
set reports $results/reports
set here [file dirname [info script]]
set eco_script $here/eco.tcl
file mkdir $reports

if {![info exists eco_corridor_margin]} {
  set eco_corridor_margin 1.0
}

# Each trunk net's wire length on each layer, in um, and its via count
proc trunk_lengths {block file_name} {
  set dbu [[ord::get_db_tech] getLefUnits]
  set file [open $file_name w]
  puts $file "# net, then um of wire on each layer and the vias"
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      puts $file "[$net getName] unrouted"
      continue
    }
    set lengths [dict create]
    set vias 0
    set it [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $it begin $wire
    while {[$it getNextPath $path]} {
      while {[$it getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          incr vias
          continue
        }
        dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
    set line [$net getName]
    foreach layer [lsort [dict keys $lengths]] {
      append line [format " %s %.1f" $layer [expr {double([dict get $lengths $layer]) / $dbu}]]
    }
    puts $file "$line vias $vias"
  }
  close $file
}

# ---------------------------------------------------------------------------
# The session that chooses and strips the nets
if {[info exists ::env(ECO_REROUTE_STEP)]} {
  read_db $results/9_eco.odb
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getLefUnits]
  trunk_lengths $block $reports/eco_reroute_trunks_before.txt

  # Every net's guides, fresh, as the fifth round's trunk step made them
  if {![info exists route_adjustment]} {
    set route_adjustment 0.10
  }
  set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
  global_route -congestion_iterations 10 -allow_congestion

  # The trunks' guides on the clock layers, widened by the margin, in bins
  # of 10 um
  set margin [expr {round($eco_corridor_margin * $dbu)}]
  set bin [expr {10 * $dbu}]
  set trunks {}
  set corridors [dict create]
  set corridor_count 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
      continue
    }
    lappend trunks $net
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni $clock_layers} {
        continue
      }
      set box [$guide getBox]
      set rect [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      incr corridor_count
      lassign $rect x0 y0 x1 y1
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
          dict lappend corridors "$layer $bx $by" $rect
        }
      }
    }
  }
  if {![llength $trunks] || !$corridor_count} {
    error "eco_reroute: found [llength $trunks] trunk nets and $corridor_count guides of theirs on $clock_layers"
  }

  # Every other net with a wire on a clock layer inside a corridor
  set neighbours [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set it [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $it begin $wire
    set found 0
    while {!$found && [$it getNextPath $path]} {
      while {[$it getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $clock_layers} {
          continue
        }
        set sx0 [$shape xMin]
        set sy0 [$shape yMin]
        set sx1 [$shape xMax]
        set sy1 [$shape yMax]
        for {set bx [expr {$sx0 / $bin}]} {!$found && $bx <= $sx1 / $bin} {incr bx} {
          for {set by [expr {$sy0 / $bin}]} {!$found && $by <= $sy1 / $bin} {incr by} {
            if {![dict exists $corridors "$layer $bx $by"]} {
              continue
            }
            foreach rect [dict get $corridors "$layer $bx $by"] {
              lassign $rect x0 y0 x1 y1
              if {$sx1 >= $x0 && $sx0 <= $x1 && $sy1 >= $y0 && $sy0 <= $y1} {
                set found 1
                break
              }
            }
          }
        }
        if {$found} {
          break
        }
      }
    }
    if {$found} {
      dict set neighbours [$net getName] $net
    }
  }

  # Strip them and the trunks
  set file [open $reports/eco_reroute.txt w]
  puts $file "# Nets stripped for the sixth round's route (flow/scripts/top_eco_reroute.tcl)"
  puts $file "# trunks: [llength $trunks], their guides on $clock_layers: $corridor_count, margin $eco_corridor_margin um"
  puts $file "# other nets with a wire on $clock_layers inside a corridor: [dict size $neighbours]"
  foreach net $trunks {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $file "trunk [$net getName]"
  }
  dict for {name net} $neighbours {
    odb::dbWire_destroy [$net getWire]
    puts $file "neighbour $name"
  }
  close $file
  puts "eco_reroute: [llength $trunks] trunks and [dict size $neighbours] neighbouring nets stripped for routing"
  write_db $results/9_eco.odb
  exit
}

# The session that reports the trunks after the route
if {[info exists ::env(ECO_REROUTE_REPORT)]} {
  read_db $results/9_eco.odb
  trunk_lengths [ord::get_db_block] $reports/eco_reroute_trunks_after.txt
  exit
}

# ---------------------------------------------------------------------------
# The round

proc run_step {name command} {
  set log $::reports/eco_reroute_$name.log
  puts "eco_reroute: $name, log in $log"
  flush stdout
  if {[catch {exec {*}$command >& $log} message]} {
    puts [exec tail -n 20 $log]
    error "eco_reroute: $name failed: $message"
  }
}

file copy -force $results/8_route.odb $results/9_eco.odb
run_step strip [list env ECO_REROUTE_STEP=strip openroad -no_init -no_splash -exit -threads $::env(THREADS) [info script]]

# Route; repeat a route that stops on a pin without an access point, with
# the wires of that pin's cell stripped too, as eco.tcl's rounds do
set strip_pins {}
for {set attempt 1} {1} {incr attempt} {
  set log $reports/eco_reroute_route_$attempt.log
  puts "eco_reroute: route, log in $log"
  flush stdout
  if {![catch {exec env ECO_STEP=route ECO_MODE= ECO_CORNER= ECO_STRIP_PINS=[join $strip_pins " "] \
        openroad -no_init -no_splash -exit -threads $::env(THREADS) $eco_script >& $log} message]} {
    break
  }
  set file [open $log]
  set text [read $file]
  close $file
  set new_pins {}
  foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {$pin ni $strip_pins} {
      lappend new_pins $pin
    }
  }
  if {![llength $new_pins] || $attempt >= 4} {
    puts [exec tail -n 20 $log]
    error "eco_reroute: route failed: $message"
  }
  puts "eco_reroute: route stopped on pins without access: $new_pins; stripping their cells' wires too"
  lappend strip_pins {*}[lsort -unique $new_pins]
}
run_step report [list env ECO_REROUTE_REPORT=1 openroad -no_init -no_splash -exit -threads 1 [info script]]
puts "eco_reroute: round done; finish and sign-off judge the result"
