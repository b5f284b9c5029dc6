# atu_top constraints on the partitions' idle clock pins

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# Hold the clock that a mode leaves idle at 0. The partitions' views carry
# arcs on pclk, core_clk and scan_clk alike, while each partition's muxes pass
# scan_clk alone in shift and the functional clocks alone otherwise, so those
# pins clock nothing in that mode. The flow reads only the main constraints,
# in which both clock sets run.
switch $mode {
  func {
    set_case_analysis 0 [get_ports scan_clk]
  }
  shift {
    set_case_analysis 0 [get_ports pclk*]
  }
}
