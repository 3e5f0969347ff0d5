# Downsizing on the routed layout: cells with setup slack to spare get smaller sizes, then incremental routes
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
source flow/reports.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
set rules $platform/rcx_patterns.rules
file mkdir $build/reports

read_spef $::env(DOWNSIZE_BASE)/6_final.spef
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set block [ord::get_db_block]
set area_before [expr {[rsz::design_area] * 1e12}]

# Logic cells whose output has setup slack to spare at SS, and hold slack at FF, take the next
# smaller drive of their family and threshold. The resizer's own power recovery takes back all of
# its work once the worst slack moves at all, so the stage picks its cells itself. Threshold swaps
# are left out, since leakage is under 1 mW at the power corner, and registers, clock gates and
# clock cells keep their sizes.
proc smaller_master {master} {
  global dont_use
  if {![regexp {^(.+?)x(\d+)(p\d+)?(f|DC)?(_ASAP7_75t_(?:R|L|SL))$} $master -> family whole fraction flavor suffix]} {
    return ""
  }
  set size [expr {$whole + ($fraction eq "" ? 0.0 : "0.[string range $fraction 1 end]")}]
  set best ""
  set best_size 0.0
  foreach cell [get_lib_cells "*/${family}x*${suffix}"] {
    set name [get_name $cell]
    if {![regexp {^(.+?)x(\d+)(p\d+)?(f|DC)?(_ASAP7_75t_(?:R|L|SL))$} $name -> other other_whole other_fraction other_flavor]} continue
    if {$other ne $family || $other_flavor ne $flavor} continue
    set skip 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} continue
    set other_size [expr {$other_whole + ($other_fraction eq "" ? 0.0 : "0.[string range $other_fraction 1 end]")}]
    if {$other_size < $size && $other_size > $best_size} {
      set best $name
      set best_size $other_size
    }
  }
  return $best
}

remove_fillers
global_route -start_incremental

# Where the routed layout is already under a floor (with the guard), no cell is made smaller, and
# the stage only has to keep the slack it was given.
set setup_floor [expr {min($downsize_setup_floor, $setup_before)}]
set hold_floor [expr {min($downsize_hold_floor, $hold_before)}]
set room [expr {$setup_before >= $downsize_setup_floor + $downsize_guard && $hold_before >= $downsize_hold_floor + $downsize_guard}]

set resized {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [$inst getPlacementStatus] eq "FIRM"} continue
  set name [$master getName]
  if {[regexp {^(DFF|SDF|ICG|TAP|FILL|DECAP|TIE|ASYNC)} $name]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {!$room || $output eq "" || [[$output getNet] getSigType] eq "CLOCK"} continue
  set smaller [smaller_master $name]
  if {$smaller eq ""} continue
  set pin [get_pins "[string map {\\ {}} [$inst getName]]/[[$output getMTerm] getName]"]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup eq "INF" || $hold eq "INF" || $setup < $downsize_slack || $hold < $downsize_hold_floor + $downsize_slack / 4.0} continue
  lappend resized [list [$inst getName] $name]
}
foreach entry $resized {
  replace_cell [lindex $entry 0] [smaller_master [lindex $entry 1]]
}
set tried [llength $resized]

# A smaller cell must keep its net's slew within the limit less the flow's slew margin: the first
# try left 15 nets over 320 ps at SS.
set slew_limit [expr {$downsize_slew_limit * (1.0 - $slew_margin / 100.0)}]
proc slew_over {name} {
  global slew_limit
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "INF" && $slew > $slew_limit} {
      return 1
    }
  }
  return 0
}
set kept {}
set slew_restored 0
foreach entry $resized {
  if {[slew_over [string map {\\ {}} [lindex $entry 0]]]} {
    replace_cell [lindex $entry 0] [lindex $entry 1]
    incr slew_restored
  } else {
    lappend kept $entry
  }
}
set resized $kept

# Cells of the worst paths go back to their sizes until both floors hold with a guard, since the
# touched nets are timed on global routes here and on extracted wires after the detailed route.
set restored 0
for {set round 0} {$round < 50} {incr round} {
  if {!$room} break
  set late [expr {[worst_slack -max] < $downsize_setup_floor + $downsize_guard}]
  set early [expr {[worst_slack -min] < $downsize_hold_floor + $downsize_guard}]
  if {!$late && !$early} break
  set names {}
  foreach kind {max min} failing [list $late $early] floor [list $downsize_setup_floor $downsize_hold_floor] {
    if {!$failing} continue
    foreach path [find_timing_paths -path_delay $kind -group_path_count 200 -slack_max [expr {$floor + $downsize_guard}]] {
      # The cells on the nets of the path go back too: a resized load changes the net's wires.
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
          dict set names [get_full_name [get_property $other instance]] 1
        }
        dict set names [get_full_name [get_property $pin instance]] 1
      }
    }
  }
  set kept {}
  set back 0
  foreach entry $resized {
    if {[dict exists $names [string map {\\ {}} [lindex $entry 0]]]} {
      replace_cell [lindex $entry 0] [lindex $entry 1]
      incr back
    } else {
      lappend kept $entry
    }
  }
  set resized $kept
  incr restored $back
  if {$back == 0} {
    report_checks -path_delay [expr {$late ? "max" : "min"}] -format full_clock_expanded
    error [format "downsizing: setup %.1f ps or hold %.1f ps under the floors on paths without a resized cell" \
      [worst_slack -max] [worst_slack -min]]
  }
}
puts "downsizing: $tried cells resized, $slew_restored restored for slew, $restored for timing, [llength $resized] kept"

detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/downsize_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
check_antennas -report_file $build/reports/antenna_downsize.txt

# fill; decap cells would break spacing to the routed wires
filler_placement $fill_cells
global_connect
check_placement
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/6_final.v
write_sdc $build/6_final.sdc

extract_parasitics -ext_model_file $rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
stage_reports final

# the stage holds its floors on the extracted wires, or fails
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
set report [open $build/reports/downsize.txt w]
puts $report [format "setup %.1f ps before, %.1f ps after (floor %.1f)" $setup_before $setup_after $downsize_setup_floor]
puts $report [format "hold %.1f ps before, %.1f ps after (floor %.1f)" $hold_before $hold_after $downsize_hold_floor]
puts $report [format "area %.1f um2 before, %.1f um2 after" $area_before [expr {[rsz::design_area] * 1e12}]]
puts $report "cells resized down [llength $resized] of $tried tried, $slew_restored restored for slew and $restored for timing"
if {!$room} {
  puts $report "no cell resized: the routed layout came under a floor with its guard"
}
close $report
if {$setup_after < $setup_floor || $hold_after < $hold_floor} {
  error [format "downsizing left setup %.1f ps and hold %.1f ps, under the floors of %.1f and %.1f" \
    $setup_after $hold_after $setup_floor $hold_floor]
}
