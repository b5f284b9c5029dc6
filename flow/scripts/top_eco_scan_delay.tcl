# The top's seventh ECO round: scan_clk delayed ahead of the fabric_clk mux
#
# In shift mode scan_clk reaches both of the top's clock muxes from the
# centre line (flow/scripts/top_cts.tcl). In the functional mode fabric_clk
# comes to its mux from its pin at the west end on a trunk leg of about
# 306 um, so the tree behind that mux starts about 50 ps later at TT than
# scan_clk does. In shift mode the top's 193 AHB registers behind the fabric
# mux were therefore clocked at 243 to 292 ps at TT, and its core registers
# at 296 to 340 ps: the top's scan_clk skew read 96.6 ps against 80 after the
# fifth round (Eighth pass: the top's fifth ECO round).
#
# This round puts a chain of delay_cell buffers on the scan_clk input of the
# fabric mux alone, which only shift mode uses. Each buffer goes in beside the
# mux pin, and the round keeps the chain length that gives the least spread
# of the top's register clock arrivals in shift mode at TT, with the latest
# at most eco_scan_insertion_limit ps: it counts each register's arrival from
# the round's own extraction, and the chain's share of it from placement
# estimates of the nets before and after each buffer. The new cells are then
# placed with every other cell locked, their nets and the pin's net are
# stripped, and one detailed route follows. What it chose is written to
# reports/eco_scan_delay.txt.

source [file dirname [info script]]/platform.tcl
source $::env(FLOW_CFG)
set results $::env(FLOW_RESULTS)
set reports $results/reports
set here [file dirname [info script]]
set eco_script $here/eco.tcl
file mkdir $reports

foreach {name value} {
  eco_scan_mux_pin u_fabric_clock_mux.u_mux/B1
  eco_scan_insertion_limit 345.0
  eco_scan_max_buffers 10
} {
  if {![info exists $name]} {
    set $name $value
  }
}
if {![info exists delay_cell]} {
  set delay_cell BUFx2_ASAP7_75t_SL
}

# ---------------------------------------------------------------------------
# The session that chooses and inserts the chain
if {[info exists ::env(ECO_SCAN_STEP)]} {
  set corner typical
  define_corners $corner
  foreach vt $vt_flavours {
    foreach lib [liberty_files TT $vt] {
      read_liberty $lib
    }
  }
  foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
  }
  read_db $results/9_eco.odb
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  source $here/fences.tcl
  read_liberty -corner $corner $::env(PARTITION_VIEWS)/${partition_master}_$corner.lib
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getLefUnits]
  set ::env(SIGNOFF_MODE) shift
  set ::clock_tree_built 1
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  read_spef $results/9_eco.spef
  source $here/shift_case.tcl
  read_sdc $::env(FLOW_SDC)
  shift_case_to_flops
  set_propagated_clock [all_clocks]

  set changes [open $reports/eco_scan_delay.txt w]
  proc note {text} {
    puts "eco_scan: $text"
    puts $::changes $text
  }

  # The top's own register clock pins, the partitions being views, at their
  # scan_clk arrival in ps, counted as the clock targets count them (the
  # SRAMs, clocked early on purpose, left out)
  proc arrivals {} {
    sta::worst_slack_cmd max
    set times {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
      if {$clock ne "scan_clk"} {
        continue
      }
      dict for {pin corners} $pins {
        set name [sta::get_full_name $pin]
        if {![string match u_port* $name]} {
          dict set times $name [expr {[dict get $corners typical] * 1e12}]
        }
      }
    }
    if {![dict size $times]} {
      error "eco_scan: no register of the top reads a scan_clk arrival"
    }
    return $times
  }
  proc spread {times} {
    set values [dict values $times]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list [expr {$high - $low}] $low $high]
  }
  set extracted [arrivals]
  lassign [spread $extracted] span low high
  note [format "shift mode at TT, extracted: %d top register clock pins at %.1f to %.1f ps, spread %.1f ps" \
    [dict size $extracted] $low $high $span]
  note [format "worst shift-mode slack at TT, extracted: setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # Every net from placement, as the chain's nets are
  estimate_parasitics -placement
  set estimated [arrivals]
  set mux_pin [get_pins $eco_scan_mux_pin]
  if {$mux_pin eq ""} {
    error "eco_scan: no pin $eco_scan_mux_pin"
  }
  set mux_inst [$block findInst [get_full_name [$mux_pin instance]]]
  lassign [$mux_inst getLocation] mux_x mux_y
  set location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]]

  # Add buffers one at a time while the predicted spread falls and the
  # latest arrival stays within the limit
  set mux_iterm [$mux_inst findITerm [get_property $mux_pin lib_pin_name]]
  set best [list 0 $span $high]
  set chain {}
  for {set count 1} {$count <= $eco_scan_max_buffers} {incr count} {
    set name scan_clk_fabric_delay[expr {$count - 1}]
    insert_buffer -load_pins $mux_pin -buffer_cell $delay_cell -location $location \
      -buffer_name $name -net_name ${name}_net
    # The resizer may number the names that it is given: name the buffer
    # that now drives the mux pin, and its net, as the chain counts them
    set net [$mux_iterm getNet]
    set buffer [[$net getFirstOutput] getInst]
    if {[[$buffer getMaster] getName] ne $delay_cell} {
      error "eco_scan: $eco_scan_mux_pin is driven by [$buffer getName] ([[$buffer getMaster] getName]) after insert_buffer"
    }
    $buffer rename $name
    $net rename ${name}_net
    lappend chain $buffer
    estimate_parasitics -placement
    set now [arrivals]
    set predicted {}
    set moved 0
    dict for {pin_name time} $extracted {
      set shift [expr {[dict get $now $pin_name] - [dict get $estimated $pin_name]}]
      dict set predicted $pin_name [expr {$time + $shift}]
      if {abs($shift) > 1.0} {
        incr moved
      }
    }
    lassign [spread $predicted] span low high
    note [format "%d buffers: %d pins later by the chain, predicted %.1f to %.1f ps, spread %.1f ps" \
      $count $moved $low $high $span]
    if {$high > $eco_scan_insertion_limit || $span >= [lindex $best 1]} {
      # Take the last buffer out again: the mux pin goes back to its input
      # net. (remove_buffers is not used: with a name that it does not find
      # it removes every buffer in the design.)
      set input_net [[$buffer findITerm A] getNet]
      $mux_iterm disconnect
      $mux_iterm connect $input_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set chain [lrange $chain 0 end-1]
      break
    }
    set best [list $count $span $high]
  }
  lassign $best keep span high
  if {!$keep || [llength $chain] != $keep} {
    error "eco_scan: no chain length lowers the spread within the limit"
  }
  note [format "chain: %d %s on %s; predicted spread %.1f ps, latest %.1f ps" $keep $delay_cell \
    $eco_scan_mux_pin $span $high]

  # Place the chain with every other cell locked, and strip its nets and the
  # mux pin's old net
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $chain && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set stripped 0
  set nets {}
  foreach inst $chain {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
    note [format "placed %s at %.2f %.2f um" [$inst getName] \
      [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
  }
  dict for {name net} $nets {
    $net setSigType CLOCK
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  note "$stripped nets stripped for routing: [dict keys $nets]"
  # Guides for the stripped nets
  if {![info exists route_adjustment]} {
    set route_adjustment 0.10
  }
  set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
  global_route -congestion_iterations 10 -allow_congestion
  write_db $results/9_eco.odb
  close $changes
  exit
}

# ---------------------------------------------------------------------------
# The round

proc run_step {name command} {
  set log $::reports/eco_scan_$name.log
  puts "eco_scan: $name, log in $log"
  flush stdout
  if {[catch {exec {*}$command >& $log} message]} {
    puts [exec tail -n 20 $log]
    error "eco_scan: $name failed: $message"
  }
}

file copy -force $results/8_route.odb $results/9_eco.odb
run_step extract [list env ECO_STEP=extract ECO_MODE= ECO_CORNER= \
  openroad -no_init -no_splash -exit -threads $::env(THREADS) $eco_script]
run_step delay [list env ECO_SCAN_STEP=delay openroad -no_init -no_splash -exit -threads $::env(THREADS) [info script]]
file delete $results/9_eco.spef

# Route; repeat a route that stops on a pin without an access point, with
# the wires of that pin's cell stripped too, as eco.tcl's rounds do
set strip_pins {}
for {set attempt 1} {1} {incr attempt} {
  set log $reports/eco_scan_route_$attempt.log
  puts "eco_scan: route, log in $log"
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
    error "eco_scan: route failed: $message"
  }
  puts "eco_scan: route stopped on pins without access: $new_pins; stripping their cells' wires too"
  lappend strip_pins {*}[lsort -unique $new_pins]
}
puts "eco_scan: round done; finish and sign-off judge the result"
