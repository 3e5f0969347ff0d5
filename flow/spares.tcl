# Spare cell groups on the routed 1.1 layout
set ::clock_tree_built 1
source flow/setup.tcl
read_db $::env(SPARES_BASE)/6_final.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
source flow/reports.tcl
source $::env(SPARES_PLAN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set rules $platform/rcx_patterns.rules
file mkdir $build/reports
set changes [open $build/reports/spare_changes.txt w]

# worst setup at SS and hold at FF, and the hold slack of every timed pin
proc corner_slack {corner delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# timing of 1.1 with its own wires
read_spef $::env(SPARES_BASE)/6_final.spef
set setup_before [corner_slack slow max]
set hold_before [corner_slack fast min]

# 1.1 as it stands, without its fill
remove_fillers
global_route -start_incremental
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set old_wires {}
foreach net [$block getNets] {
  dict set old_wires [$net getName] [wire_shape $net]
}

# every 1.1 cell where it was, of the same master and orientation; the stage stops on any other
proc check_old_cells {step} {
  global old_cells
  set changed {}
  set block [ord::get_db_block]
  dict for {name before} $old_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend changed "$name removed"
      continue
    }
    lassign $before master location orient
    set after [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {$after ne [list $master $location $orient]} {
      lappend changed "$name [list $master $location $orient] -> $after"
    }
  }
  if {[llength $changed]} {
    error "spares: [llength $changed] 1.1 cells changed in $step, such as [lindex $changed 0]"
  }
}

# 1.1 locked and dont_touch
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
}

# groups, each with its own tie nets
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set groups {}
foreach entry $spare_groups {
  lassign $entry name kind region
  set group {}
  if {$region ne ""} {
    set group [$block findGroup $region]
    if {$group eq "NULL"} {
      error "spares: no region group $region for $name"
    }
  }
  dict set groups $name [list $kind $group]
  foreach level {lo hi} {
    if {[$block findNet ${name}_$level] ne "NULL"} {
      error "spares: net ${name}_$level already exists"
    }
    odb::dbNet_create $block ${name}_$level
  }
}
set spares {}
set planned_places {}
foreach entry $spare_cells {
  lassign $entry group name role master x y orient ties
  set found [$db findMaster $master]
  if {$found eq "NULL"} {
    error "spares: no master $master"
  }
  set inst [odb::dbInst_create $block $found $name]
  if {$inst eq "NULL"} {
    error "spares: cannot make $name"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set planned_places $name [list $x $y]
  lappend spares $inst
  [$inst findITerm VDD] connect $vdd
  [$inst findITerm VSS] connect $vss
  set low [$block findNet ${group}_lo]
  set high [$block findNet ${group}_hi]
  switch $role {
    tielo { [$inst findITerm L] connect $low }
    tiehi { [$inst findITerm H] connect $high }
  }
  foreach {pin value} $ties {
    [$inst findITerm $pin] connect [expr {$value ? $high : $low}]
  }
  set region_group [lindex [dict get $groups $group] 1]
  if {$region_group ne ""} {
    $region_group addInst $inst
  }
}
if {[llength $spares] != $spare_planned_cells} {
  error "spares: [llength $spares] cells made, the plan counts $spare_planned_cells"
}

# Legalization sees only the spares free. They come on free sites, so none should move.
detailed_placement
check_old_cells "legalization"
set shifted 0
foreach inst $spares {
  lassign [dict get $planned_places [$inst getName]] x y
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y} {
    incr shifted
    puts $changes "moved by legalization: [$inst getName] from $x $y to $now_x $now_y"
  }
}

# dont_touch now that every input is tied
foreach inst $spares {
  $inst setDoNotTouch 1
}
dict for {name entry} $groups {
  foreach level {lo hi} {
    [$block findNet ${name}_$level] setDoNotTouch 1
  }
}

# routes of the tie nets; the router may move neighbours' wires
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $clock_layers
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -output_drc $build/reports/spares_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
check_antennas -report_file $build/reports/antenna_spares.txt
check_old_cells "routing"

# 1.1 cells back to their status, the spares keep dont_touch
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name]} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus [lindex [dict get $old_cells $name] 3]
  }
}
filler_placement $fill_cells
global_connect
check_placement
check_old_cells "fill"

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/6_final.v
write_sdc $build/6_final.sdc
extract_parasitics -ext_model_file $rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
stage_reports final
set setup_after [corner_slack slow max]
set hold_after [corner_slack fast min]

# what the stage did
set added 0
set masters {}
foreach inst $spares {
  incr added
  dict incr masters [[$inst getMaster] getName]
}
puts $changes "spare groups [dict size $groups], cells added $added, moved by legalization $shifted"
dict for {master count} $masters {
  puts $changes [format "  %-24s %d" $master $count]
}
puts $changes [format "setup at SS: %+.2f ps before, %+.2f ps after" $setup_before $setup_after]
puts $changes [format "hold at FF: %+.2f ps before, %+.2f ps after" $hold_before $hold_after]

set rerouted {}
set new_routes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $old_wires $name]} {
    incr new_routes
    continue
  }
  if {[wire_shape $net] ne [dict get $old_wires $name]} {
    lappend rerouted $name
  }
}
puts $changes "nets rerouted [expr {$new_routes + [llength $rerouted]}]: $new_routes spare tie nets, [llength $rerouted] 1.1 nets"
foreach name $rerouted {
  puts $changes "  rerouted 1.1 net $name"
}

# hold at FF of the register pins near each group: data, scan and enable inputs of cells
# within reach of the group's cells
set reach [expr {10 * $dbu}]
set endpoints {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set box [$inst getBBox]
  lappend endpoints [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set overall ""
puts $changes "hold slack of register inputs within 10 um of each group (worst of the corners):"
dict for {name entry} $groups {
  set x0 ""
  foreach inst $spares {
    if {[string first "${name}_" [$inst getName]] != 0} continue
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set worst ""
  set worst_pin ""
  set count 0
  foreach item $endpoints {
    lassign $item inst x y
    set dx [expr {max(0, $x0 - $x, $x - $x1)}]
    set dy [expr {max(0, $y0 - $y, $y - $y1)}]
    if {$dx + $dy > $reach} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
      if {$pin eq "" || [get_property $pin is_register_clock] || [get_property $pin is_clock]} continue
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
  }
  if {$worst eq ""} {
    puts $changes [format "  %s %-13s no timed register input within reach" $name [lindex $entry 0]]
    continue
  }
  puts $changes [format "  %s %-13s %4d pins, worst %+.2f ps at %s" $name [lindex $entry 0] $count $worst $worst_pin]
  if {$overall eq "" || $worst < $overall} {
    set overall $worst
  }
}
puts $changes [format "worst hold next to a group: %+.2f ps" $overall]
close $changes
