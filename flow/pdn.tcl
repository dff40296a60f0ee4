# Power grid

set session_corners {SS}
source flow/session.tcl
read_physical_views
read_checkpoint 3_floorplan

# Supply nets of every cell, taps and macros included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/pdn_$level.tcl
pdngen

# Every supply pin must reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out_dir/reports/pdn_$net.rpt
}

write_db $out_dir/4_pdn.odb
