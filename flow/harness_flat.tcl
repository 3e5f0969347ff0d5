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

# Input delays as numbers, to split the input driver's delay off each input's worst path
write_sdc -digits 6 $::env(SCRATCH_DIR)/flat_$corner.sdc
set source [open $::env(SCRATCH_DIR)/flat_$corner.sdc]
set delays {}
foreach line [split [read $source] "\n"] {
  if {[regexp {^set_input_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) .*\[get_ports \{(.+)\}\]$} $line -> value clock side name]} {
    dict set delays $name $side $value
  }
}
close $source

# The driving cell's delay on an input's worst path: the port's arrival less the reference
# register's arrival and the input delay. The harness counts the budget from the pin, so it
# takes this delay off its setup margin and adds it to its hold margin, as the block's own does.
proc driver {end side} {
  global delays reference_arrival
  set point [lindex [$end points] 0]
  set name [get_full_name [$point pin]]
  if {![dict exists $delays $name $side]} {
    return none
  }
  set start [expr {[sta::time_sta_ui [$point arrival]] - [dict get $delays $name $side]}]
  set clock [get_name [$end startpoint_clock]]
  return [format %.2f [expr {$start - $reference_arrival($clock,[expr {$side eq "max" ? "late" : "early"}])}]]
}

# Arrival at each clock's reference register, early and late, which the harness gives its own flops.
set reference [open $harness/reference_$corner.tcl w]
foreach clock {clk hclk} {
  set pin [lindex [at_mean_arrival $clock] end]
  with_output_to_variable text {report_arrival $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "harness_flat: no rising arrival of $clock at [get_full_name $pin]"
  }
  set reference_arrival($clock,early) $early
  set reference_arrival($clock,late) $late
  puts $reference "set reference($clock,early) $early"
  puts $reference "set reference($clock,late) $late"
  puts $reference "set reference($clock,pin) {[get_full_name $pin]}"
}
close $reference

set table [open $harness/flat_$corner.tsv w]
puts $table "pin\tsetup\thold\tsetup_driver\thold_driver\tslew_rise_max\tslew_fall_max\tslew_rise_min\tslew_fall_min"
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk hclk}} continue
  set input [expr {[get_property $port direction] eq "input"}]
  set side [expr {$input ? "-from" : "-to"}]
  set row [list $name]
  set drivers {}
  foreach delay {max min} {
    set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
    lappend row [worst $ends]
    if {$input && [llength $ends]} {
      lappend drivers [driver [lindex $ends 0] $delay]
    } else {
      lappend drivers none
    }
  }
  lappend row {*}$drivers
  foreach delay {max min} {
    foreach edge {rise fall} {
      lappend row [expr {$input ? [format %.2f [get_property $port slew_${delay}_$edge]] : "none"}]
    }
  }
  puts $table [join $row "\t"]
}
close $table
