# Flat timing of the block's ports on the routed layout at one corner (CORNERS), for the harness comparison
set ::clock_tree_built 1
source flow/setup.tcl
read_db $build/$::env(STAGE_INPUT)
source $platform/setRC.tcl

# wires first, so that the reference registers of the port budgets are chosen on them as in sign-off
read_spef $build/6_final.spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set harness $::env(HARNESS_DIR)
set corner $::env(CORNERS)

# worst setup and hold slack of each signal port
proc worst {ends} {
  set slack ""
  foreach end $ends {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    return none
  }
  return [format %.2f $slack]
}

set table [open $harness/flat_$corner.tsv w]
puts $table "pin\tsetup\thold"
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk hclk}} continue
  if {[get_property $port direction] eq "input"} {
    set side -from
  } else {
    set side -to
  }
  set setup [worst [find_timing_paths $side $port -path_delay max -group_path_count 1]]
  set hold [worst [find_timing_paths $side $port -path_delay min -group_path_count 1]]
  puts $table "$name\t$setup\t$hold"
}
close $table

# Arrival at each clock's reference register, early and late, which the harness gives its own flops.
set reference [open $harness/reference_$corner.tcl w]
foreach clock {clk hclk} {
  set pin [lindex [at_mean_arrival $clock] end]
  with_output_to_variable text {report_arrival $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "harness_flat: no rising arrival of $clock at [get_full_name $pin]"
  }
  puts $reference "set reference($clock,early) $early"
  puts $reference "set reference($clock,late) $late"
  puts $reference "set reference($clock,pin) {[get_full_name $pin]}"
}
close $reference
