# Shared steps of the timing-view stages (abstract.tcl, top_views.tcl)

# Read one corner's cell and SRAM libraries alone. With several corners
# loaded, every view gets the slow corner's clock-to-output, which hides hold
# misses at the level above.
proc read_corner_libraries {corner} {
  global corners vt_flavours macros lib_dir
  set tag [dict get $corners $corner]
  foreach vt $vt_flavours {
    foreach lib [liberty_files $tag $vt] {
      read_liberty $lib
    }
  }
  foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
  }
}

# Copy a level's constraints without set_driving_cell: write_timing_model
# counts a driving cell into every arc, which makes the level above read hold
# better than flat timing does by the driver's delay.
proc write_view_sdc {sdc_path view_sdc} {
  set sdc_in [open $sdc_path]
  set sdc_out [open $view_sdc w]
  foreach line [split [read $sdc_in] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      continue
    }
    puts $sdc_out $line
  }
  close $sdc_in
  close $sdc_out
}
