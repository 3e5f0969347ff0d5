# Top-level harness: pmud from its LEF with a flop on each signal pin, placed and routed
set platform $::env(PLATFORM_DIR)
set harness $::env(HARNESS_DIR)
file mkdir $harness/reports
set_thread_count $::env(THREADS)

# technology, flops and the block's views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(BLOCK_LEF)
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $::env(BLOCK_LIBERTY)
read_verilog $harness/pmud_harness.v
link_design pmud_harness
source $platform/setRC.tcl

# outline
# The block sits at a multiple of 0.192 um in x and y, so that its pins land on the tracks, with
# room on every side for the flops of its pins.
set grid 0.192
set origin [list [expr {100 * $grid}] [expr {60 * $grid}]]
set die_width [expr {1100 * $grid}]
set die_height [expr {1280 * $grid}]
set core_margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# block, unmirrored, fixed
place_macro -macro_name u_pmud -location $origin -orientation R0
set block [ord::get_db_block]
[$block findInst u_pmud] setPlacementStatus FIRM
cut_rows -halo_width_x 1.0 -halo_width_y 1.0

# clock ports on the edges that face the block's clock pins
set_io_pin_constraint -pin_names clk -region left:*
set_io_pin_constraint -pin_names hclk -region right:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# flops
global_placement -density 0.4
detailed_placement
check_placement
write_db $harness/harness_placed.odb

# routing
set bottom [lindex [split $::env(HARNESS_LAYERS) -] 0]
set top [lindex [split $::env(HARNESS_LAYERS) -] 1]
set_routing_layers -signal $::env(HARNESS_LAYERS)
global_route -congestion_report_file $harness/reports/congestion.rpt
detailed_route -output_drc $harness/reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
check_antennas -report_file $harness/reports/antenna.txt

# unrouted nets and router violations
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open
  }
}
set violations 0
if {[file exists $harness/reports/route_drc.rpt]} {
  set source [open $harness/reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $source]]
  close $source
}
set report [open $harness/reports/route.txt w]
puts $report "nets without wires $open, router violations $violations, layers $::env(HARNESS_LAYERS)"
close $report
write_db $harness/harness_routed.odb
write_def $harness/harness_routed.def
if {$open || $violations} {
  error "harness route: $open nets without wires, $violations violations"
}
