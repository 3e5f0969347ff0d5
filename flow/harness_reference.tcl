# Arrival at each clock's reference register measured from the block's clock pin, as the views see it
set ::clock_tree_built 1
source flow/setup.tcl
read_db $build/$::env(STAGE_INPUT)
source $platform/setRC.tcl

# The views are written without the clock port's driving cell, and so is this session, so that
# the harness gets the reference registers' arrival behind the block's own pin.
read_spef $build/6_final.spef
set ::timing_views 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set harness $::env(HARNESS_DIR)
set corner $::env(CORNERS)
source $harness/reference_$corner.tcl
set table [open $harness/block_reference_$corner.tcl w]
foreach clock {clk hclk} {
  foreach key {early late pin} {
    puts $table [list set reference($clock,$key) $reference($clock,$key)]
  }
  set pin [get_pins [string map {\[ \\[ \] \\]} $reference($clock,pin)]]
  with_output_to_variable text {report_arrival $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "harness_reference: no rising arrival of $clock at $reference($clock,pin)"
  }
  puts $table "set reference($clock,block_early) $early"
  puts $table "set reference($clock,block_late) $late"
}
close $table
