# Top power grid

source [file dirname [info script]]/open.tcl
open_stage 2_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid (flow/scripts/top_grid.tcl)
source [file dirname [info script]]/top_grid.tcl
build_top_grid

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Check the grid's own connectivity; the cells are checked after placement
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/pdn_$net.rpt
}

write_db $results/3_pdn.odb
