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

# Each input pin gets the transition that the block's own driving cell gives its port in the flat
# timing. The harness flops drive the pins through long wires at up to 130 ps, which lowered the
# model's hold checks by up to 10 ps against the flat timing's 44 ps.
set source [open $harness/flat_$corner.tsv]
gets $source header
set columns [split $header "\t"]
while {[gets $source line] >= 0} {
  set row [dict create {*}[concat {*}[lmap key $columns value [split $line "\t"] {list $key $value}]]]
  dict set driver [dict get $row pin] max [dict get $row setup_driver]
  dict set driver [dict get $row pin] min [dict get $row hold_driver]
  if {[dict get $row slew_rise_max] eq "none"} continue
  set pin [get_pins "u_pmud/[string map {\[ \\[ \] \\]} [dict get $row pin]]"]
  foreach delay {max min} {
    foreach edge {rise fall} {
      set_assigned_transition -$edge -$delay [dict get $row slew_${edge}_$delay] $pin
    }
  }
}
close $source

# Worst setup and hold margin at each pin of the block, against the same budget as the block's own
# constraints. That budget runs from the reference register to the pin, so an input's margin leaves
# out the harness flop's clock-to-output and wire, and an output's leaves out the flop's setup or hold
# time. The block's budget of an input also holds its driving cell's delay, which the flat timing
# gives, so an input's setup margin loses it and its hold margin gains it. The plain slack of the
# harness paths is kept beside it.
proc worst {ends side name} {
  global driver
  set margin ""
  set slack ""
  foreach end $ends {
    set value [get_property $end slack]
    if {$side eq "input"} {
      set launch [sta::time_sta_ui [$end source_clk_latency]]
      set delay [dict get $driver $name [$end min_max]]
      if {$delay eq "none"} {
        set delay 0
      }
      if {[$end min_max] eq "max"} {
        set value_at_pin [expr {[get_property $end required] - $launch - $delay}]
      } else {
        set value_at_pin [expr {$launch - [get_property $end required] + $delay}]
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
  lassign [worst [find_timing_paths $side $pin -path_delay max -group_path_count 4 -endpoint_path_count 4] $direction $name] setup setup_slack
  lassign [worst [find_timing_paths $side $pin -path_delay min -group_path_count 4 -endpoint_path_count 4] $direction $name] hold hold_slack
  puts $table "$name\t$setup\t$hold\t$setup_slack\t$hold_slack"
}
close $table
