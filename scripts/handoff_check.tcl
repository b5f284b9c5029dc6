# Hand-off constraint load check

# Run in sta with NETLIST, TOP, SDC and CORNER set, and SPEF and VIEWS
# (the folder of the partition's hand-off Liberty) where the level has them.
# The constraints must be plain SDC and must load and time the netlist with
# the kit's libraries and the hand-off files alone.
set netlist $::env(NETLIST)
set top $::env(TOP)
set sdc_file $::env(SDC)
set corner $::env(CORNER)
puts "handoff check: $sdc_file on $netlist ($top, $corner)"

proc fail {message} {
  puts "handoff check: FAIL $message"
  exit 1
}

foreach required [list $netlist $sdc_file] {
  if {![file readable $required]} {
    fail "$required does not exist"
  }
}

# Allow SDC commands alone: no variable, script, file or environment access
set sdc_in [open $sdc_file]
set text [read $sdc_in]
close $sdc_in
set command ""
set line_number 0
foreach line [split $text \n] {
  incr line_number
  if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
    continue
  }
  append command $line
  if {[string index $line end] eq "\\"} {
    continue
  }
  if {![regexp {^\s*(create_\w+|set_\w+|current_design|group_path)\M} $command]} {
    fail "line $line_number is not an SDC command: [string range $command 0 80]"
  }
  # Names in braces are literal, and may hold a dollar sign
  regsub -all {\{[^{}]*\}} $command {{}} bare
  if {[regexp {\$|\[\s*(source|exec|open|file|info|proc|set|eval)\M|::env} $bare]} {
    fail "line $line_number reads a variable, a file or the environment: [string range $command 0 80]"
  }
  set command ""
}

# Read the corner's kit libraries, the SRAM and the partition's view
source flow/scripts/platform.tcl
set tag [dict get $corners $corner]
foreach vt $vt_flavours {
  foreach lib [liberty_files $tag $vt] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
if {[info exists ::env(VIEWS)]} {
  read_liberty $::env(VIEWS)/atu_port_$corner.lib
}

# Load the netlist, its wires and the constraints
read_verilog $netlist
link_design $top
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}
# Fail on any warning as well, since a name that matches nothing only warns
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set said [sta::redirect_string_end]
puts -nonewline $said
if {$failed} {
  fail "read_sdc: $message"
}
if {[regexp -line {^(Warning|Error).*$} $said line]} {
  fail "read_sdc: $line"
}

# Time it
set clocks [llength [all_clocks]]
if {$clocks == 0} {
  fail "no clock is defined"
}
set setup [format %.1f [worst_slack -max]]
set hold [format %.1f [worst_slack -min]]
puts "handoff check: PASS $clocks clocks, worst setup slack $setup, worst hold slack $hold"
