# Hand-off views of the final layout: LEF, netlist, parasitics and constraints, or with CORNERS set, that corner's Liberty
source flow/setup.tcl
read_db $build/$::env(STAGE_INPUT)
set ::clock_tree_built 1
set ::timing_views 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set views $::env(VIEWS_DIR)
file mkdir $views

if {[info exists ::env(CORNERS)]} {
  set pvt [dict get {slow ss fast ff} $::env(CORNERS)]

  # the timing model sees the wires only once the extraction is read back
  write_spef $build/views_extracted_$pvt.spef
  read_spef $build/views_extracted_$pvt.spef
  write_timing_model -corner $::env(CORNERS) -library_name pmud_$pvt -cell_name pmud $views/pmud_$pvt.lib
} else {
  write_abstract_lef -bloat_occupied_layers $views/pmud.lef
  write_verilog -remove_cells [concat $tap_cell $fill_cells] $views/pmud.v
  write_spef $views/pmud.spef
  write_sdc $views/pmud.sdc
}
