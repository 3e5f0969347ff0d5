# Placement: a first spread, scan stitching, pins, then timing-driven placement and legalization
source flow/load.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [expr {([$die yMax] - [$die yMin]) / double([$block getDbUnitsPerMicron])}]

global_placement -skip_io -density $place_density

source flow/scan_stitch.tcl

# pins, by the outline's own script
source $pin_script

# A buffer at every switching port. With no direction given, the AHB ports were left
# without one, so each direction is asked for on its own.
buffer_ports -inputs
buffer_ports -outputs

global_placement -timing_driven -density $place_density
write_db $build/3_1_global.odb
write_def $build/3_1_global.def

estimate_parasitics -placement
repair_design
# The compact outline's worst placed paths ran through slew buffers sized for slew alone, so
# that outline sizes them for delay here too.
if {[info exists place_setup_repair] && $place_setup_repair} {
  repair_timing -setup -repair_tns 100
}
detailed_placement
check_placement
write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v

file mkdir $build/reports
report_worst_slack -max > $build/reports/place_slack.txt
report_worst_slack -min >> $build/reports/place_slack.txt
report_tns >> $build/reports/place_slack.txt
report_design_area >> $build/reports/place_slack.txt
report_checks -path_delay max -path_group clk -group_path_count 10 -fields {fanout} > $build/reports/place_paths.txt
report_checks -path_delay max -path_group hclk -group_path_count 3 -fields {fanout} >> $build/reports/place_paths.txt
report_checks -path_delay max -path_group clk -group_path_count 2000 -endpoint_path_count 1 -format end > $build/reports/place_ends.txt
