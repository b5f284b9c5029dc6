# Top power grid, shared by the pdn stage and the grid trial
# (flow/trials/top_grid_ir.tcl). Reads the level's configuration.

proc build_top_grid {} {
  global supply_pin_layer rail_strap mesh_m8 mesh_m9 core_margin stack_max_rows
  global sram_master sram_halo sram_south_space partition_master
  # Build rails and M5 straps over the rows
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  lassign $rail_strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset

  # Build the M8 mesh, VDD and VSS half a pitch apart
  set m8_width [dict get $mesh_m8 width]
  set m8_pitch [dict get $mesh_m8 pitch]
  add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
    -spacing [expr {$m8_pitch / 2 - $m8_width}] -offset [expr {$m8_pitch / 4 - $m8_width / 2}]

  # With the mesh at a 20 um pitch, its first VDD strap lay over the SRAM
  # band, where the core's M5 straps stop, so the rows under the band were fed
  # through the few M5 straps beside it; its clock buffers dropped 2.36% on the
  # third pass. One more VDD strap ran along those rows, just under the band's
  # halo (band_strap 1), 3.2 um from the VSS strap below, since pdngen dropped
  # it at 1.3 um; its pitch is longer than the die is tall. At a 10 um pitch
  # the mesh has a strap of each net under the band's halo by itself.
  if {[dict get $mesh_m8 band_strap]} {
    add_pdn_stripe -grid core -layer M8 -width $m8_width -nets VDD -pitch 1000.0 \
      -offset [expr {$sram_south_space - $sram_halo - 1.0}]
  }

  # Centre each bump column's group of M9 straps under it. pdngen takes a
  # strap's offset to its centre line, from the core's west edge; the bump
  # columns count from the die's.
  set m9_width [dict get $mesh_m9 width]
  set m9_pitch [dict get $mesh_m9 pitch]
  set m9_count [dict get $mesh_m9 count]
  set m9_step [expr {$m9_width + [dict get $mesh_m9 gap]}]
  for {set k 0} {$k < $m9_count} {incr k} {
    set centre [expr {[dict get $mesh_m9 first_centre] + ($k - ($m9_count - 1) / 2.0) * $m9_step}]
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
      -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset [expr {$centre - $core_margin}]
  }

  # Connect the layers. Vias above M6 get a wider cut pitch, because pdngen's
  # default arrays break the kit's V6 and V8 spacing rules, and a stack from M5
  # to M8 keeps its M6 within M6.W.2 (the configuration's stack_max_rows).
  set cut_pitch 0.114
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch -max_rows $stack_max_rows
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch

  # Strap each SRAM's M4 pins with M5 and stack up to the mesh
  define_pdn_grid -macro -cells $sram_master -name srams -voltage_domains CORE \
    -halo [lrepeat 4 $sram_halo]
  add_pdn_stripe -grid srams -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  add_pdn_connect -grid srams -layers {M4 M5}
  add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch $cut_pitch -max_rows $stack_max_rows

  # Drop a via stack from every M8 strap onto each partition's M5 straps
  define_pdn_grid -macro -cells $partition_master -name partitions -voltage_domains CORE
  add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch $cut_pitch -max_rows $stack_max_rows
  pdngen
}
