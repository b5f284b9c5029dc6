# scan_en held at the scan flops

# The shift mode holds scan_en at 1 at the port, as sign-off does. OpenSTA then
# passes no rising edge through an ICG cell whose SE pin scan_en drives, and
# leaves every register behind a clock gate untimed, while sign-off times
# them. The constraints are read with the port held, as sign-off reads them,
# so that at_mean_arrival picks each port budget's reference register among
# the same registers as sign-off: the third pass's ECO, which read them with
# the flops held instead, took a reference 13 ps later at SS and left 50
# inputs up to 6.6 ps short of hold at sign-off. Source this file, read the
# constraints (with the wires already read, as sign-off has them), and then
# call shift_case_to_flops, which moves the case from the port to the scan
# flops' SE pins and the partitions' scan_en pins, so that every register is
# timed and repaired.
proc shift_case_to_flops {} {
  if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ne "shift"} {
    return
  }
  set port [get_ports scan_en]
  if {[sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] ne "1"} {
    error "shift_case: the shift mode's constraints do not hold scan_en at 1"
  }
  unset_case_analysis $port
  set pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*" *] {
    lappend pins [get_pins [get_full_name $cell]/SE]
  }
  foreach cell [get_cells -quiet -filter "ref_name == atu_port" *] {
    lappend pins [get_pins [get_full_name $cell]/scan_en]
  }
  puts "shift_case: scan_en held at 1 on [llength $pins] scan flop and partition pins"
  set_case_analysis 1 $pins
}
