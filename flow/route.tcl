# Routing: global route with repair, then detailed route
source flow/load.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment $signal_layers 0.25
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental
write_db $build/5_1_grt.odb

detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_wiring
write_db $build/5_route.odb
write_def $build/5_route.def
