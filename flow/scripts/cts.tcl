# Clock tree synthesis

source [file dirname [info script]]/open.tcl
open_stage 5_stitch.odb

# Repair may size scan flops and use SLVT, never RVT
set repair_dont_use [lsearch -all -inline -not -exact $dont_use_cells SDF*]
lappend repair_dont_use *_ASAP7_75t_R
set_dont_use $repair_dont_use

# The clock muxes name the kit's RVT cell in the RTL. In the tree they take
# the flops' and buffers' LVT: the RVT mux took 60 ps of pclk's 335 ps of
# insertion at SS.
set block [ord::get_db_block]
set mux_master [[ord::get_db] findMaster AO22x2_ASAP7_75t_$synth_vt]
foreach inst [$block getInsts] {
  if {[string match *_clock_mux.u_mux [$inst getName]]} {
    $inst swapMaster $mux_master
    puts "cts: [$inst getName] swapped to [$mux_master getName]"
  }
}

# Clone clock inverters next to their registers
repair_clock_inverters

# Build the tree from strong buffers. The clock wires are estimated on M5
# (open_stage), which keeps the builder from padding the tree for the
# platform's default clock resistance.
if {![info exists clock_root_buffer]} {
  set clock_root_buffer BUFx12_ASAP7_75t_$synth_vt
}
if {![info exists clock_buffers]} {
  set clock_buffers [list BUFx12_ASAP7_75t_$synth_vt]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean arrival of scan_clk at the registers of each domain at SS, in ps: a
# register belongs to the domain whose functional clock also reaches it
proc scan_means {domains} {
  set all [::clock_arrival::latencies]
  set means {}
  foreach domain $domains {
    set clock [lindex $domain 0]
    set times {}
    dict for {pin corners} [dict get $all scan_clk] {
      if {[dict exists $all $clock $pin] && [dict exists $corners slow]} {
        lappend times [dict get $corners slow]
      }
    }
    if {![llength $times]} {
      error "cts: scan_clk reaches no $clock register"
    }
    dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
  }
  return $means
}

# Balance scan_clk between the domains. It reaches each domain's registers
# through that domain's mux, and the pclk tree is about 85 ps deeper than the
# core_clk tree at SS, so every shift path between the domains would need hold
# buffers. The mux of the domain that scan_clk reaches first gets its scan
# input delayed, one buffer at a time, until both arrive within the
# tolerance. The functional clocks keep their own trees' insertion: delaying
# the core_clk root instead added about 120 ps at SS to every core_clk
# register, and the top then delayed its own registers to match them.
if {[info exists scan_balance]} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster $scan_balance_cell]
  lassign $scan_balance first second
  for {set step 0} {$step < 16} {incr step} {
    set means [scan_means $scan_balance]
    set gap [expr {[dict get $means [lindex $second 0]] - [dict get $means [lindex $first 0]]}]
    puts [format "cts: scan_clk reaches %s registers %.1f ps after %s registers at SS" \
      [lindex $second 0] $gap [lindex $first 0]]
    if {abs($gap) < $scan_balance_tolerance} {
      break
    }
    set mux [$block findInst [lindex [expr {$gap > 0 ? $first : $second} ] 1]]
    if {$mux eq "NULL"} {
      error "cts: no clock mux [lindex [expr {$gap > 0 ? $first : $second}] 1]"
    }
    set pin [$mux findITerm B1]
    set net [$pin getNet]
    set name "scan_balance_$step"
    set buffer [odb::dbInst_create $block $delay_master $name]
    set tail [odb::dbNet_create $block "${name}_net"]
    $tail setSigType CLOCK
    $pin disconnect
    $pin connect $tail
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tail
    $buffer setLocation {*}[$mux getLocation]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
  }
  global_connect
}

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.txt

# Read the constraints again. With the tree built, every port budget counts
# from the mean arrival at the registers rather than from an ideal clock.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold over the slow and fast corners
if {![info exists hold_margin]} {
  set hold_margin 10
}
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_end_percent
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect

# Report the tree and timing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -setup -digits 1 >> $reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.txt
report_clock_latency -digits 1 > $reports/cts_latency.txt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -digits 1 \
    -fields {slew cap fanout} > $reports/cts_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1 \
    -format full_clock_expanded > $reports/cts_hold_$corner.txt
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

write_db $results/6_cts.odb
