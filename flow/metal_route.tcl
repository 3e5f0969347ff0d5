# Metal-only change, second step: the changed nets routed around the held wires
source flow/setup.tcl
read_def $build/metal_hold.def

# Every other wire stands as special wiring here, so the router routes the changed nets alone.
# The patch keeps to M2 to M5, which leaves M6 and above as they are.
set_routing_layers -signal M2-M5 -clock M2-M5
global_route -congestion_report_file $build/reports/metal_congestion.rpt
detailed_route -output_drc $build/reports/metal_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 \
  -verbose 1
write_def $build/metal_routed.def
