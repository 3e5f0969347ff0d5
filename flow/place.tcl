# Placement: a first spread, scan stitching, pins, then timing-driven placement and legalization
source flow/load.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [expr {([$die yMax] - [$die yMin]) / double([$block getDbUnitsPerMicron])}]

global_placement -skip_io -density $place_density

source flow/scan_stitch.tcl

# west pins spread evenly over the middle two thirds, element 0 of bs_data northmost as the
# despreader slices stand, with the clock, reset and sideband in the middle
set west_low [expr {[lindex $west_pin_span 0] * $die_height}]
set west_high [expr {[lindex $west_pin_span 1] * $die_height}]
set west_pins {}
for {set bit 0} {$bit < 192} {incr bit} {
  lappend west_pins "bs_data\[$bit\]"
}
lappend west_pins clk rst_n bs_valid bs_ready
foreach {bus width} {bs_beam 6 bs_symbol 4 bs_prb 9} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend west_pins "$bus\[$bit\]"
  }
}
for {set bit 192} {$bit < 384} {incr bit} {
  lappend west_pins "bs_data\[$bit\]"
}
set step [expr {($west_high - $west_low) / [llength $west_pins]}]
set index 0
foreach pin $west_pins {
  set layer [lindex $edge_pin_layers [expr {$index % 2}]]
  set y [expr {$west_high - ($index + 0.5) * $step}]
  place_pin -pin_name $pin -layer $layer -location [list 0 $y] -force_to_die_boundary
  incr index
}

# east and south pins where the placement wants them
set_io_pin_constraint -pin_names {hclk hresetn res_valid res_data[*] ahb_*} -region right:*
set_io_pin_constraint -pin_names {scan_en scan_in[*] scan_out[*]} -region bottom:*
place_pins -hor_layers $edge_pin_layers -ver_layers $south_pin_layers

# A buffer at every switching port. With no direction given, the AHB ports were left
# without one, so each direction is asked for on its own.
buffer_ports -inputs
buffer_ports -outputs

global_placement -timing_driven -density $place_density
write_db $build/3_1_global.odb

estimate_parasitics -placement
repair_design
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
