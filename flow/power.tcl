# Power grid: the supply nets connected, then the grid of flow/power_grid.tcl
source flow/load.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
source flow/power_grid.tcl
write_db $build/2_3_power.odb
