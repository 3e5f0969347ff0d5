# Routing: global route judged for overflow and timing, repair, antennas, detailed route and fill
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
source flow/reports.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
estimate_parasitics -placement
set placed_slack [worst_slack -max]

# global route
# Without -allow_congestion a route that ends with overflow stops the run here.
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
set routed_slack [worst_slack -max]
set report [open $build/reports/route_global.txt w]
puts $report [format "setup slack %.1f ps placed, %.1f ps on global routes" $placed_slack $routed_slack]
close $report
# A loss this large means wires, not logic, and detailed routing would only take longer to show it.
if {$placed_slack - $routed_slack > $route_slack_loss} {
  error [format "global routes cost %.1f ps of setup slack, over %.1f" [expr {$placed_slack - $routed_slack}] $route_slack_loss]
}

# repair on global routes
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
stage_reports global_route

# antennas
if {[check_antennas -report_file $build/reports/antenna_global.txt] > 0} {
  repair_antennas
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}
write_db $build/5_1_grt.odb

# detailed route
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
check_antennas -report_file $build/reports/antenna_route.txt

# fill
filler_placement $fill_cells
global_connect
check_placement
write_db $build/5_route.odb
write_def $build/5_route.def
