# ECO on the routed layout: repair on extracted wires, incremental routes, fill and the final views
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
source flow/reports.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
set rules $platform/rcx_patterns.rules

# timing keeps the global-route estimates until the extraction is read back
extract_parasitics -ext_model_file $rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
stage_reports routed

# repair
remove_fillers
global_route -start_incremental
# Function mode holds scan_en constant, which hides its tree's slew from the repair, so the
# constant is lifted for the slew and load repair and set again before the timing repair.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
check_antennas -report_file $build/reports/antenna_eco.txt

# fill; decap cells would break spacing to the routed wires
filler_placement $fill_cells
global_connect
check_placement
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/6_final.v
write_sdc $build/6_final.sdc

extract_parasitics -ext_model_file $rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
stage_reports final
