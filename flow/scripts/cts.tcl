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

# Mean register latency of a clock, from the middle of its latency range
proc mean_latency {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock [get_clocks $clock] -digits 1
  set text [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $text -> low high]} {
    error "no latency for $clock in:\n$text"
  }
  return [expr {($low + $high) / 2.0}]
}

# Balance the domain roots. scan_clk reaches both domains' registers through
# their own muxes, so a domain whose tree is shallower is delayed at its root
# until both arrive together; otherwise every path between the domains needs
# hold buffers in the shift mode.
if {[info exists clock_balance]} {
  lassign $clock_balance early_clock late_clock root_net delay_cell
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster $delay_cell]
  for {set step 0} {$step < 12} {incr step} {
    set gap [expr {[mean_latency $late_clock] - [mean_latency $early_clock]}]
    puts [format "cts: %s arrives %.1f ps after %s" $late_clock $gap $early_clock]
    if {$gap < $clock_balance_tolerance} {
      break
    }
    set net [$block findNet $root_net]
    set driver [$net getFirstOutput]
    set name "clock_balance_$step"
    set buffer [odb::dbInst_create $block $delay_master $name]
    set tree_net [odb::dbNet_create $block "${root_net}_$step"]
    $tree_net setSigType CLOCK
    foreach load [$net getITerms] {
      if {$load ne $driver} {
        $load connect $tree_net
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tree_net
    $buffer setLocation {*}[[$driver getInst] getLocation]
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
