# atu_top constraints (ps, fF)

# Sign-off names the mode; the flow leaves scan_mode and scan_en free
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
set ports_k {0 1 2 3 4 5 6 7}

# core_clk and fabric_clk
set core_period 1000.0
set fabric_period 2000.0
if {$mode ne "shift"} {
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
  set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

  # fabric_clk is core_clk divided by two in the host PLL and arrives edge-aligned
  # on its own pin, so both are created at time zero and timed together.
  create_clock -name fabric_clk -period $fabric_period -waveform [list 0 [expr {$fabric_period / 2}]] \
    [get_ports fabric_clk]
  set_clock_uncertainty -setup [expr {0.03 * $fabric_period}] [get_clocks fabric_clk]
  set_clock_uncertainty -hold 8.0 [get_clocks fabric_clk]
}

# pclk0 to pclk7: port links. Each goes straight to its partition, whose own
# mux picks scan_clk in shift, so no register of the block runs on a port
# clock in that mode and the shift mode creates none: the partitions' views
# carry arcs on pclk too, and a port clock there launched every scan_out.
set pclk_period 1280.0
if {$mode ne "shift"} {
  foreach k $ports_k {
    create_clock -name pclk$k -period $pclk_period [get_ports pclk$k]
    set_clock_uncertainty -setup [expr {0.03 * $pclk_period}] [get_clocks pclk$k]
    set_clock_uncertainty -hold 8.0 [get_clocks pclk$k]
  }
}

# scan_clk: shift only
set scan_period 10000.0
if {$mode ne "func"} {
  create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
  set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
  set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]
}

# Test controls
switch $mode {
  func {
    # Hold the clock muxes on the functional clocks and the scan flops on D
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Select scan_clk at every clock mux and SI at every scan flop
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  flow {
    # Both clocks pass each clock mux while scan_mode is free, but silicon runs
    # one of them at a time, so paths between the two are not real.
    set_clock_groups -logically_exclusive -group [get_clocks scan_clk] \
      -group [get_clocks {core_clk fabric_clk pclk*}]
  }
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Port-link budgets count from the mean clock arrival at the port registers
# (moated-ATU plan, Interfaces and budgets), and link k's registers all lie in
# u_port<k>. Where the partitions are timing views, at_mean_arrival sees no
# register on pclk<k> at the top and gives the pin's edge, while the view's
# arcs carry the partition's own tree. Each view's stage measures the mean
# pclk arrival at the partition's registers at its corner and writes it beside
# the view, and the budgets here move by it, so that the top reads the links
# as flat timing does. Sign-off loads one corner's view; a session with the
# slow and the fast view takes the slow one's mean, which is exact for setup
# at SS, and at FF leaves the inputs' hold to the partition's own closure
# against 30 ps from its mean, which the top's port buffer and wire only add to.
proc partition_pclk_mean {} {
  set views [get_libs -quiet atu_port_*]
  if {![llength $views]} {
    return 0.0
  }
  if {[info exists ::env(SIGNOFF_ROLE)]} {
    set view [get_libs atu_port_$::env(SIGNOFF_ROLE)]
  } elseif {[llength $views] == 1} {
    set view [lindex $views 0]
  } else {
    set view [get_libs atu_port_slow]
  }
  set mean_file [file rootname [get_property $view filename]]_pclk.tcl
  if {![file exists $mean_file]} {
    error "atu_top.sdc: $mean_file, the partitions' mean pclk arrival beside their view, is missing"
  }
  source $mean_file
  return $atu_port_pclk_mean
}

# Port links on pclk0 to pclk7, and on scan_clk with the core side's budget
# while shifting
set link_mean [expr {$mode eq "shift" ? 0.0 : [partition_pclk_mean]}]
foreach k $ports_k {
  set inputs [get_ports port${k}_* -filter "direction == input"]
  set outputs [get_ports port${k}_* -filter "direction == output"]
  set offset 0.0
  if {$mode eq "shift"} {
    set clock [at_mean_arrival scan_clk]
    set budget 500.0
  } else {
    set clock [at_mean_arrival pclk$k]
    set budget 576.0
    # Only the pin's edge (no reference register at the top) moves.
    if {[llength $clock] == 2} {
      set offset $link_mean
    }
  }
  set_input_delay {*}$clock -max [expr {$budget + $offset}] $inputs
  set_input_delay {*}$clock -min [expr {30.0 + $offset}] $inputs
  set_output_delay {*}$clock -max [expr {$budget - $offset}] $outputs
  set_output_delay {*}$clock -min [expr {0.0 - $offset}] $outputs
}

# AXI4 read port, invalidation queue and pass-through on core_clk
set clock [at_mean_arrival [expr {$mode eq "shift" ? "scan_clk" : "core_clk"}]]
set inputs [get_ports {axi_* inv_* dma_in_*} -filter "direction == input"]
set outputs [get_ports {axi_* inv_* dma_out_*} -filter "direction == output"]
set_input_delay {*}$clock -max 500.0 $inputs
set_input_delay {*}$clock -min 30.0 $inputs
set_output_delay {*}$clock -max 500.0 $outputs
set_output_delay {*}$clock -min 0.0 $outputs

# AHB-Lite on fabric_clk
set clock [at_mean_arrival [expr {$mode eq "shift" ? "scan_clk" : "fabric_clk"}]]
set inputs [get_ports ahb_* -filter "direction == input"]
set outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$clock -max 1100.0 $inputs
set_input_delay {*}$clock -min 30.0 $inputs
set_output_delay {*}$clock -max 1100.0 $outputs
set_output_delay {*}$clock -min 0.0 $outputs

# Scan data, timed while shifting. Every chain leaves through a lockup latch
# that opens on the falling edge, so scan_out counts from that edge.
if {$mode ne "func"} {
  set scan_clock [at_mean_arrival scan_clk]
  set_input_delay {*}$scan_clock -max 5000.0 [get_ports scan_in*]
  set_input_delay {*}$scan_clock -min 30.0 [get_ports scan_in*]
  set_output_delay {*}$scan_clock -clock_fall -max 5000.0 [get_ports scan_out*]
  set_output_delay {*}$scan_clock -clock_fall -min 0.0 [get_ports scan_out*]
} else {
  # scan_en = 0 deselects every scan input, so scan_in is held at 0 to keep
  # its paths out of the functional mode. The partitions' scan_in pins are
  # held at 0 as well, as each partition's own functional mode holds its
  # scan_in ports: their views carry scan_in arcs on pclk, which only a
  # capture with scan_en at 1 would use.
  set_case_analysis 0 [get_ports scan_in*]
  set_case_analysis 0 [get_pins u_port*/scan_in*]
  # The lockup latches still follow their flops on the functional clocks, but
  # nothing samples scan_out in this mode, so it only gets a bound. Each chain
  # leaves from u_port7, whose own bound is a core_clk period from its latch,
  # and crosses the die to the south edge, so the top's bound is two periods.
  # Before stitching scan_out is tied low and has no path to bound.
  if {[llength [get_cells -quiet *scan_lockup*]] > 0} {
    set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -to [get_ports scan_out*]
  }
}
if {$mode eq "flow"} {
  set_input_delay {*}$scan_clock -max 5000.0 [get_ports scan_en]
  set_input_delay {*}$scan_clock -min 30.0 [get_ports scan_en]
  # scan_mode only steers the clock muxes and is static in every mode.
  set_false_path -from [get_ports scan_mode]
  # With scan_en free, the partitions' views also time each scan hop into a
  # partition's scan_in pins on the functional clocks: from a top lockup
  # latch on core_clk or fabric_clk, or from the previous partition's pclk.
  # Silicon shifts on scan_clk alone, which the functional clocks never
  # meet, and the functional mode holds the pins at 0, so the crossings
  # that they make, each between two different clocks (a partition's scan_in
  # arcs are on pclk only), are not timed.
  set scan_hops [get_pins u_port*/scan_in*]
  set_false_path -from [get_clocks {fabric_clk pclk*}] -through $scan_hops
  set_false_path -from [get_clocks core_clk] -to [get_clocks pclk*] -through $scan_hops
}

# Resets: asynchronous assertion, bounded to the top's share of their domain's cycle
set_max_delay 582.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports fabric_rst_n]
# Each prst_n<k> ends on partition k's view, whose arc holds the partition's
# own share, so the bound is the whole block's share of the port link cycle.
set_max_delay 666.0 -ignore_clock_latency -from [get_ports prst_n*]
# Reset synchronizers retime the release, so there is no hold relation to keep.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n prst_n*}]
