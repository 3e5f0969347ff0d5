# Harness timing at one corner (CORNERS): the block's Liberty of that corner, the kit's flops, extracted wires
set platform $::env(PLATFORM_DIR)
set harness $::env(HARNESS_DIR)
set corner $::env(CORNERS)
set_thread_count $::env(THREADS)

set pvt [dict get {slow SS fast FF} $corner]
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${pvt}_nldm_220123.lib
# the driving cell that the block's clock constraints name
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${pvt}_nldm_220122.lib.gz
read_liberty $::env(BLOCK_LIBERTY)
read_db $harness/harness_routed.odb
source $platform/setRC.tcl

# the timing sees the extraction only once it is read back
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $harness/harness_$corner.spef
read_spef $harness/harness_$corner.spef
read_sdc $::env(SDC)

# Worst setup and hold margin at each pin of the block, against the same budget as the block's own
# constraints. That budget runs from the reference register to the pin, so an input's margin leaves
# out the harness flop's clock-to-output and wire, and an output's leaves out the flop's setup or hold
# time. The plain slack of the harness paths is kept beside it.
proc worst {ends side} {
  set margin ""
  set slack ""
  foreach end $ends {
    set value [get_property $end slack]
    if {$side eq "input"} {
      set launch [sta::time_sta_ui [$end source_clk_latency]]
      if {[$end min_max] eq "max"} {
        set value_at_pin [expr {[get_property $end required] - $launch}]
      } else {
        set value_at_pin [expr {$launch - [get_property $end required]}]
      }
    } else {
      set value_at_pin [expr {$value + [sta::time_sta_ui [$end margin]]}]
    }
    if {$margin eq "" || $value_at_pin < $margin} {
      set margin $value_at_pin
    }
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    return {none none}
  }
  return [list [format %.2f $margin] [format %.2f $slack]]
}

set table [open $harness/harness_$corner.tsv w]
puts $table "pin\tsetup\thold\tsetup_slack\thold_slack"
foreach pin [get_pins u_pmud/*] {
  set name [get_property $pin lib_pin_name]
  if {$name in {clk hclk}} continue
  set direction [get_property $pin direction]
  set side [expr {$direction eq "input" ? "-to" : "-through"}]
  lassign [worst [find_timing_paths $side $pin -path_delay max -group_path_count 4 -endpoint_path_count 4] $direction] setup setup_slack
  lassign [worst [find_timing_paths $side $pin -path_delay min -group_path_count 4 -endpoint_path_count 4] $direction] hold hold_slack
  puts $table "$name\t$setup\t$hold\t$setup_slack\t$hold_slack"
}
close $table
