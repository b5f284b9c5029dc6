# Flat timing across the hierarchy

set build [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "build"}]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat_timing"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set modes {func shift}
set corners {SS TT FF}
file mkdir $out

# Run one session per mode and corner, the two modes of a corner side by side.
# With several corners loaded, a divided or generated clock mixes their
# latencies, so each session loads exactly one.
if {![info exists ::env(FLAT_CORNER)]} {
  set session_threads [expr {max(1, $threads / [llength $modes])}]
  set failures {}
  set rows {}
  foreach corner $corners {
    set running {}
    set started [clock seconds]
    foreach mode $modes {
      set log $out/${mode}_$corner.log
      file delete $out/${mode}_$corner.result
      puts "flat_timing: $mode mode at $corner, log in $log"
      flush stdout
      set command [list env FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_BUILD=$build FLAT_OUT=$out \
        sta -no_init -no_splash -exit -threads $session_threads [info script] >& $log]
      lappend running $mode [open |$command w]
    }
    foreach {mode pipe} $running {
      set result $out/${mode}_$corner.result
      if {[catch {close $pipe}] || ![file exists $result]} {
        puts [exec tail -n 15 $out/${mode}_$corner.log]
        lappend failures "$mode $corner: the session ended without a result"
        continue
      }
      set file [open $result]
      set figures [read $file]
      close $file
      lappend rows [list $mode $corner {*}$figures]
      puts [format "flat_timing: %s %s done in %d s, setup %.1f ps, hold %.1f ps" $mode $corner \
        [expr {[clock seconds] - $started}] [lindex $figures 0] [lindex $figures 2]]
    }
  }

  # Summarize and judge
  set summary [open $out/summary.txt w]
  puts $summary [format "%-6s %-6s %10s %14s %10s %14s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach row $rows {
    lassign $row mode corner setup_wns setup_tns hold_wns hold_tns
    puts $summary [format "%-6s %-6s %10.1f %14.1f %10.1f %14.1f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    if {$setup_wns < 0} {
      lappend failures "$mode $corner: setup WNS [format %.1f $setup_wns] ps"
    }
    if {$hold_wns < 0} {
      lappend failures "$mode $corner: hold WNS [format %.1f $hold_wns] ps"
    }
  }
  close $summary
  puts ""
  puts [exec cat $out/summary.txt]
  foreach failure $failures {
    puts "flat_timing: FAIL $failure"
  }
  if {[llength $failures] || [llength $rows] != [llength $modes] * [llength $corners]} {
    puts "flat_timing: FAIL"
    exit 1
  }
  puts "flat_timing: PASS"
  exit 0
}

# One session: a mode at a corner
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $build/atu_top/final.v
set partition_netlist $build/atu_port/final.v
set top_spef $build/atu_top/final.spef
set partition_spef $build/atu_port/final.spef
foreach path [list $top_netlist $partition_netlist $top_spef $partition_spef] {
  if {![file readable $path]} {
    error "$path does not exist"
  }
}

# Read the corner's cell libraries and the SRAM's typical view
source flow/scripts/platform.tcl
# The platform's Liberty warnings are silenced as the flow does; sta names the command differently.
suppress_msg 1212
foreach vt $vt_flavours {
  foreach lib [liberty_files $corner $vt] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

# Link both levels' netlists
puts "flat_timing: reading $partition_netlist and $top_netlist"
sta::redirect_string_begin
read_verilog $partition_netlist
read_verilog $top_netlist
link_design atu_top
set link_messages [sta::redirect_string_end]
puts -nonewline $link_messages

# Stop on any cell without a timing model. Only taps, fill and decap may lack one.
set unknown {}
foreach {match cell} [regexp -all -inline {module (\S+) not found} $link_messages] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    lappend unknown $cell
  }
}
if {[llength $unknown]} {
  error "no Liberty for [lsort -unique $unknown]"
}
set partitions [get_cells -filter "ref_name == atu_port" *]
if {[llength $partitions] != 8} {
  error "found [llength $partitions] atu_port instances in $top_netlist, expected 8"
}

# Read the top's wires and each partition instance's own
puts "flat_timing: reading $top_spef"
read_spef $top_spef
foreach partition $partitions {
  set path [get_full_name $partition]
  puts "flat_timing: reading $partition_spef for $path"
  read_spef -path $path $partition_spef
}

# Fail on any driver of a loaded net left without wires. Unused SRAM outputs,
# unused input bits and the tree's dummy loads drive nothing, so they need none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no count"
}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  set pin [expr {[regexp {^Found } $name] || $name eq "" ? "NULL" : [sta::find_pin $name]}]
  if {$pin eq "NULL"} {
    continue
  }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      lappend missing $name
      break
    }
  }
  $edges finish
}
set file [open $out/${mode}_${corner}_annotation.txt w]
puts $file $annotation
puts $file "Loaded nets among them:\n[join $missing \n]"
close $file
puts "flat_timing: $unannotated drivers without parasitics, [llength $missing] of them loaded, $partial partly annotated"
if {[llength $missing] || $partial} {
  error "the SPEF files leave loaded nets unannotated, see $out/${mode}_${corner}_annotation.txt"
}

# Read the top's constraints in this mode, with the clock tree built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source flow/scripts/shift_case.tcl
read_sdc flow/sdc/atu_top.sdc
shift_case_to_flops
set_propagated_clock [all_clocks]

# Bound each partition's crossings between its pclk and core_clk as the
# partition's own constraints do. The top's constraints cannot hold these
# exceptions, because the top alone sees a partition as a view without its
# inner paths, so they would match nothing there.
if {$mode eq "func"} {
  foreach partition $partitions {
    if {![regexp {(\d+)$} [get_full_name $partition] -> k]} {
      error "partition [get_full_name $partition] has no port number in its name"
    }
    set port_clock [get_clocks pclk$k]
    set_max_delay 1000.0 -ignore_clock_latency -from $port_clock -to [get_clocks core_clk]
    set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks core_clk] -to $port_clock
    set_false_path -hold -from $port_clock -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to $port_clock
  }
}

# The clock targets read the same flat design
if {[info exists flat_load_only]} {
  return
}

# Report the worst paths and the totals
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew cap fanout} \
  > $out/${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 -format full_clock_expanded \
  > $out/${mode}_${corner}_hold.txt
set figures {}
foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  # An infinite slack means that no path is constrained, which must not pass.
  if {abs($worst) > 1e-3} {
    error "no constrained path for [expr {$side eq "max" ? "setup" : "hold"}] in $mode mode"
  }
  lappend figures [sta::time_sta_ui $worst] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
}
set file [open $out/${mode}_$corner.result w]
puts $file $figures
close $file
puts [format "flat_timing: %s %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $mode $corner {*}$figures]
