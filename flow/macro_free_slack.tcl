# Worst slack of the routed layout with and without the SRAM macro paths, one corner a session
set session_corner $::env(CORNERS)
if {$session_corner eq "slow"} {
  set delay max
  set check setup
} elseif {$session_corner eq "fast"} {
  set delay min
  set check hold
} else {
  error "macro_free_slack: CORNERS is slow or fast, not $session_corner"
}

set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# macro pins
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
if {[llength $macros] != 6} {
  error "macro_free_slack: [llength $macros] macros in the layout, 6 expected"
}
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]

# Paths that start or end at a macro get groups of their own, so every other group holds
# only paths that touch no macro. The macros have no arc from an input to an output.
group_path -name macro_out -from $macros
group_path -name macro_in -to $macro_inputs

set ends [find_timing_paths -path_delay $delay -scenes $session_corner -group_path_count 1 -endpoint_path_count 1]
if {![llength $ends]} {
  error "macro_free_slack: no timed path at $session_corner"
}

file mkdir $build/reports
set report [open $build/reports/macro_free_slack_$session_corner.txt w]
puts $report "# worst $check slack per path group, function mode, $session_corner corner, 6_final.spef (ps)"
puts $report [join {group slack endpoint startpoint} "\t"]
set worst [dict create]
foreach end $ends {
  set group [$end path_group_name]
  set slack [sta::time_sta_ui [$end slack]]
  puts $report [join [list $group [format %.1f $slack] [get_full_name [$end pin]] \
    [get_full_name [get_property $end startpoint]]] "\t"]
  set kind [expr {$group in {macro_out macro_in} ? "macro" : "other"}]
  if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
    dict set worst $kind $slack
  }
}
foreach kind {macro other} {
  if {![dict exists $worst $kind]} {
    error "macro_free_slack: no $kind path at $session_corner"
  }
}

set summary [format "%s %s: %+.1f ps on paths that touch no macro, %+.1f ps on macro paths" \
  $session_corner $check [dict get $worst other] [dict get $worst macro]]
puts $report $summary
close $report
puts "macro_free_slack: $summary"
