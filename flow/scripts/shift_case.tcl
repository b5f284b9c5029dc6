# scan_en held at the scan flops

# The shift mode holds scan_en at 1. OpenSTA then passes no rising edge
# through an ICG cell whose SE pin scan_en drives, and leaves every register
# behind a clock gate untimed, while sign-off times them. Source this before
# the constraints to hold the scan flops' SE pins and the partitions' scan_en
# pins at 1 instead, so that every register is timed and the port budgets'
# reference register is picked among all of them.
if {[info commands ::shift_case_analysis] eq ""} {
  rename ::set_case_analysis ::shift_case_analysis
  proc ::set_case_analysis {value objects} {
    if {$value ne "1" || [llength $objects] != 1 || [get_full_name $objects] ne "scan_en"} {
      return [::shift_case_analysis $value $objects]
    }
    set pins {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*" *] {
      lappend pins [get_pins [get_full_name $cell]/SE]
    }
    foreach cell [get_cells -quiet -filter "ref_name == atu_port" *] {
      lappend pins [get_pins [get_full_name $cell]/scan_en]
    }
    puts "shift_case: scan_en held at 1 on [llength $pins] scan flop and partition pins"
    ::shift_case_analysis 1 $pins
  }
}
