# Port-to-port path check

# Every handshake output comes from a flop, so no timing path may run from
# an input port to an output port. Run in openroad with LEVEL set to
# atu_port or atu_top and DESIGN naming a placed database (.odb) or a
# netlist (.v) of that level; the top reads the partition's typical view
# from PARTITION_VIEWS.
set level $::env(LEVEL)
set design $::env(DESIGN)
if {![file readable $design]} {
  error "port_paths: $design does not exist"
}

# Read the typical libraries and the design
source flow/scripts/platform.tcl
source flow/$level.cfg.tcl
source $platform_dir/liberty_suppressions.tcl
foreach vt $vt_flavours {
  foreach lib [liberty_files TT $vt] {
    read_liberty $lib
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
if {$level eq "atu_top"} {
  read_liberty $::env(PARTITION_VIEWS)/${partition_master}_typical.lib
}
if {[file extension $design] eq ".v"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_verilog $design
  link_design [expr {[info exists ::env(TOP)] ? $::env(TOP) : $top_module}]
} else {
  read_db $design
}

# Time the functional mode, where scan_mode and scan_en are held at 0
set ::env(SIGNOFF_MODE) func
if {[info exists ::env(SDC)]} {
  read_sdc $::env(SDC)
} else {
  read_sdc flow/sdc/$level.sdc
}

# Trace each output back to its startpoints and keep the input ports
set outputs [get_ports -filter "direction == output"]
set paths {}
foreach output $outputs {
  foreach start [get_fanin -to $output -flat -startpoints_only] {
    set port [get_ports -quiet [get_full_name $start]]
    if {$port ne "" && [get_property $port direction] eq "input"} {
      lappend paths "[get_full_name $start] -> [get_full_name $output]"
    }
  }
}
puts "port_paths: $level, [llength $outputs] outputs traced in $design"
foreach path $paths {
  puts "port_paths: path $path"
}
if {[llength $outputs] == 0} {
  puts "port_paths: FAIL no output port found"
  exit 1
}
if {[llength $paths]} {
  puts "port_paths: FAIL [llength $paths] paths from an input port to an output port"
  exit 1
}
puts "port_paths: PASS no path from an input port to an output port"
