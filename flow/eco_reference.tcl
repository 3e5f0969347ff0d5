# ECO on the routed 1.0 layout: the noise reference field of the result word
set ::clock_tree_built 1
source flow/setup.tcl
read_db $::env(ECO_BASE)/6_final.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
source flow/reports.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set rules $platform/rcx_patterns.rules
set report $build/reports/eco_changes.txt
file mkdir $build/reports
set changes [open $report w]

# 1.0 as it stands, without its fill
remove_fillers
global_route -start_incremental
set old_cells {}
set old_places {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [$inst getPlacementStatus]
  dict set old_places [$inst getName] [$inst getLocation]
}

# 1.0 cells that left their places; the flow stops on any
proc check_old_places {step} {
  global old_places
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $old_places $name] && [dict get $old_places $name] ne [$inst getLocation]} {
      lappend moved "$name [dict get $old_places $name] -> [$inst getLocation]"
    }
  }
  if {[llength $moved]} {
    error "eco: [llength $moved] 1.0 cells moved in $step, such as [lindex $moved 0]"
  }
}
set old_nets {}
foreach net [$block getNets] {
  dict set old_nets [$net getName] 1
}

proc point_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The 1.0 database keeps the netlist's escaped bus brackets in cell names, so new cells do too.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the 1.0 layout"
  }
  return $inst
}

# nets whose pins change, to be rerouted
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

# new cells
set new_cells {}
set strip_cells {}
set new_registers {}
set pending {}
proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# A reference to the old layout is the net on a pin of a 1.0 register.
proc resolve {reference} {
  lassign $reference kind name pin
  switch $kind {
    new { return [new_net $name] }
    pin {
      set net [[[find_cell $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin is unconnected"
      }
      return $net
    }
    default { error "eco: cannot read $reference" }
  }
}

proc eco_cell {master name place pins} {
  global db new_cells strip_cells pending
  set inst [odb::dbInst_create [ord::get_db_block] [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot make $name of $master"
  }
  lappend new_cells $inst
  if {$place eq "region"} {
    lappend strip_cells $inst
  }
  foreach {pin reference} $pins {
    lappend pending $inst $pin $reference
  }
}

# Registers keep their names. A new one is made as the scan flop that the flow swaps in for its cell.
proc eco_register {status master name pins} {
  global db new_cells new_registers pending
  if {$status eq "new"} {
    regexp {^DFFHQNx(\d)_ASAP7_75t_L$} $master -> size
    set inst [odb::dbInst_create [ord::get_db_block] [$db findMaster SDFHx${size}_ASAP7_75t_L] [db_name $name]]
    lappend new_cells $inst
    lappend new_registers $inst
  } else {
    set inst [find_cell $name]
  }
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "pin" && [lindex $reference 1] eq $name} continue
    lappend pending $inst $pin $reference
  }
}

source $::env(ECO_PATCH)

# Connections. A changed register leaves its old D net, whose driver then goes when nothing else reads it.
set removed {}
set old_loads {}
foreach {inst pin reference} $pending {
  set iterm [$inst findITerm $pin]
  set net [resolve $reference]
  set before [$iterm getNet]
  if {$before ne "NULL"} {
    touch $before
    $iterm disconnect
    if {[llength [$before getITerms]] == 1 && ![llength [$before getBTerms]]} {
      set driver [[lindex [$before getITerms] 0] getInst]
      lappend removed [$driver getName] [[$driver getMaster] getName]
      foreach other [$driver getITerms] {
        touch [$other getNet]
      }
      odb::dbInst_destroy $driver
      dict unset touched [$before getName]
      odb::dbNet_destroy $before
    }
  }
  if {[lindex $reference 0] eq "pin"} {
    dict lappend old_loads [$net getName] $iterm
  } else {
    $iterm connect $net
  }
}

# An old net gets one load at most from the change: a buffer of its own beside the old driver
# feeds the new loads, so the 1.0 net keeps its shape and repair works on the new net alone.
set tap_index 0
dict for {name iterms} $old_loads {
  set net [$block findNet $name]
  touch $net
  if {[llength $iterms] == 1} {
    [lindex $iterms 0] connect $net
    continue
  }
  set tap [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "u_decide.eco_tap_$tap_index"]
  set tap_net [new_net "u_decide.eco_tap_net_$tap_index"]
  incr tap_index
  lappend new_cells $tap
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  foreach iterm $iterms {
    $iterm connect $tap_net
  }
}

# Stage 3's operand of a UE with every hypothesis masked: subset 0's noise sum, or the floor for
# a UE with no noise shift. The new select goes in front of each operand register's D pin, and
# the 1.0 cone stays as the other input. Registers hold the true value and drive QN.
proc record_qn {bit} {
  return [resolve [list pin "u_decide.s2_record\[$bit\]\$_SDFF_PP0_" QN]]
}
proc eco_gate {master name pins} {
  global db new_cells
  set inst [odb::dbInst_create [ord::get_db_block] [$db findMaster $master] $name]
  lappend new_cells $inst
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}
set reset_net [resolve [list pin "u_reset_clk.q2\$_DFF_P_" QN]]
set masked [new_net u_decide.eco_operand_masked]
set silent [new_net u_decide.eco_operand_silent]
set held [new_net u_decide.eco_operand_held]
set select [new_net u_decide.eco_operand_select]
set keep [new_net u_decide.eco_operand_keep]
foreach net [list $reset_net [record_qn 16] [record_qn 17] [record_qn 18] [record_qn 19] \
    [record_qn 0] [record_qn 1] [record_qn 2] [record_qn 3]] {
  touch $net
}
eco_gate AND4x1_ASAP7_75t_R u_decide.eco_operand_0 [list A [record_qn 16] B [record_qn 17] C [record_qn 18] D [record_qn 19] Y $masked]
eco_gate AND4x1_ASAP7_75t_R u_decide.eco_operand_1 [list A [record_qn 0] B [record_qn 1] C [record_qn 2] D [record_qn 3] Y $silent]
eco_gate NOR2x1_ASAP7_75t_R u_decide.eco_operand_2 [list A $silent B $reset_net Y $held]
eco_gate AND2x2_ASAP7_75t_R u_decide.eco_operand_3 [list A $masked B $held Y $select]
eco_gate INVx1_ASAP7_75t_R u_decide.eco_operand_4 [list A $select Y $keep]
for {set bit 0} {$bit < 34} {incr bit} {
  set operand [find_cell "u_decide.s3_operand\[$bit\]\$_SDFF_PP0_"]
  set d_pin [$operand findITerm D]
  set cone [$d_pin getNet]
  touch $cone
  set noise [resolve [list pin "u_decide.s2_noise\[0\]\[$bit\]\$_SDFF_PP0_" QN]]
  touch $noise
  set noise_true [new_net "u_decide.eco_operand_noise_$bit"]
  set chosen [new_net "u_decide.eco_operand_d_$bit"]
  eco_gate INVx1_ASAP7_75t_R "u_decide.eco_operand_inv_$bit" [list A $noise Y $noise_true]
  $d_pin disconnect
  eco_gate AO22x1_ASAP7_75t_R "u_decide.eco_operand_mux_$bit" [list A1 $select A2 $noise_true B1 $keep B2 $cone Y $chosen]
  $d_pin connect $chosen
}

# supplies of the new cells
global_connect

# First places: each new cell at the mean of the placed pins it meets, repeated so that cells
# between new cells settle between their neighbours. The carried stages start beside the
# threshold multiply, and the result logic inside the host strip.
set mult_x 0
set mult_y 0
set mult_count 0
foreach inst [$block getInsts] {
  if {[string match {u_decide.u_mult.*} [$inst getName]]} {
    lassign [point_of $inst] x y
    set mult_x [expr {$mult_x + $x}]
    set mult_y [expr {$mult_y + $y}]
    incr mult_count
  }
}
set mult_point [list [expr {$mult_x / $mult_count}] [expr {$mult_y / $mult_count}]]
set strip_box [lindex [[$block findRegion host_strip] getBoundaries] 0]

set placed {}
foreach inst $new_cells {
  dict set placed [$inst getName] 0
}
proc start_point {inst} {
  global placed mult_point
  if {[regexp {s[5-7]_reference} [$inst getName]]} {
    return $mult_point
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      set name [$neighbour getName]
      if {[dict exists $placed $name] && ![dict get $placed $name]} continue
      lassign [point_of $neighbour] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set point [start_point $inst]
    if {$point eq ""} continue
    lassign $point x y
    if {$inst in $strip_cells} {
      set x [expr {max([$strip_box xMin] + 2000, min([$strip_box xMax] - 2000, $x))}]
      set y [expr {max([$strip_box yMin] + 2000, min([$strip_box yMax] - 2000, $y))}]
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
dict for {name done} $placed {
  if {!$done} {
    error "eco: no place found for $name"
  }
}
set strip_group [$block findGroup host_strip]
foreach inst $strip_cells {
  $strip_group addInst $inst
}

# clocks: the carried stages hang on leaves of the decision's gated tree that already clock
# its stage registers, the nearest leaf first and a few new sinks a leaf
set leaf_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^u_decide\.s[4-7]_(candidate|scaled)} [$inst getName]]} continue
  if {[lsearch -exact $new_registers $inst] >= 0} continue
  set net [[$inst findITerm CLK] getNet]
  dict set leaf_nets [$net getName] $net
}
set leaf_load {}
set leaf_limit 4
foreach inst $new_registers {
  lassign [point_of $inst] x y
  set best ""
  set best_distance 0
  dict for {name net} $leaf_nets {
    if {[dict exists $leaf_load $name] && [dict get $leaf_load $name] >= $leaf_limit} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [point_of [$iterm getInst]] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no leaf of the decision's tree left for [$inst getName]"
  }
  [$inst findITerm CLK] connect [dict get $leaf_nets $best]
  dict incr leaf_load $best
  touch [dict get $leaf_nets $best]
}
dict for {name count} $leaf_load {
  puts $changes "clock leaf $name: $count new sinks"
}

# scan: the 1.0 scan flops, whose chains and scan-enable nets the new flops join
set old_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_registers $inst] < 0} {
    lappend old_flops $inst
  }
}
proc nearest_flop {x y flops} {
  set best ""
  set best_distance 0
  foreach inst $flops {
    lassign [point_of $inst] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Chains, each followed from its scan input to the next SI pin, through the buffers that repair
# and hold repair put in on the way. A QN net also feeds function logic, so the search goes breadth first.
proc next_scan_flop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 24 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[regexp {^(BUF|HB|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return ""
}
proc chain_members {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  while {[set inst [next_scan_flop $net]] ne ""} {
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $members
}
set chain_of {}
set chain_length {}
for {set index 0} {$index < $scan_clk_chains} {incr index} {
  set members [chain_members $index]
  dict set chain_length $index [llength $members]
  puts $changes "scan chain $index: [llength $members] flops in 1.0"
  foreach inst $members {
    dict set chain_of [$inst getName] $index
  }
}

# Each carried stage is one group of 15 new flops, spliced in ahead of the nearest 1.0 flop of a
# chain that no other group took, so that a chain grows by one group at most (rule in the
# specification's Scan section).
set used_chains {}
foreach stage {4 5 6 7} {
  set group {}
  set sum_x 0
  set sum_y 0
  foreach inst $new_registers {
    if {[string match "u_decide.s${stage}_reference*" [$inst getName]]} {
      lappend group $inst
      lassign [point_of $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  set candidates {}
  foreach inst $old_flops {
    set name [$inst getName]
    if {![dict exists $chain_of $name] || [dict get $chain_of $name] in $used_chains} continue
    lappend candidates $inst
  }
  # Scan enable: a new buffer for the group, fed from the scan-enable net of the nearest 1.0 flop,
  # so that the 1.0 net gains one load and repair can size the new one.
  set enable_source [[[nearest_flop $x $y $old_flops] findITerm SE] getNet]
  touch $enable_source
  set enable [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "u_decide.eco_scan_enable_$stage"]
  lappend new_cells $enable
  set enable_net [new_net "u_decide.eco_scan_enable_net_$stage"]
  [$enable findITerm A] connect $enable_source
  [$enable findITerm Y] connect $enable_net
  $enable setLocation [expr {int($x)}] [expr {int($y)}]
  $enable setPlacementStatus PLACED
  foreach inst $group {
    [$inst findITerm SE] connect $enable_net
  }

  set after [nearest_flop $x $y $candidates]
  set chain [dict get $chain_of [$after getName]]
  if {[dict get $chain_length $chain] + [llength $group] > $scan_chain_limit} {
    error "eco: chain $chain would pass $scan_chain_limit flops"
  }
  lappend used_chains $chain
  # flops of one leaf next to each other, so that few shift paths cross leaves, then west to east
  set group [lsort -command {apply {{a b} {
    set leaf_a [[[$a findITerm CLK] getNet] getName]
    set leaf_b [[[$b findITerm CLK] getNet] getName]
    if {$leaf_a ne $leaf_b} {
      return [string compare $leaf_a $leaf_b]
    }
    return [expr {[lindex [point_of $a] 0] - [lindex [point_of $b] 0]}]
  }}} $group]
  set si [$after findITerm SI]
  set previous [$si getNet]
  touch $previous
  $si disconnect
  # a buffer of its own at the entry, so that hold repair can work on a new net
  set entry [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "u_decide.eco_scan_entry_$stage"]
  lappend new_cells $entry
  [$entry findITerm A] connect $previous
  set previous [new_net "u_decide.eco_scan_entry_net_$stage"]
  [$entry findITerm Y] connect $previous
  lassign [point_of [lindex $group 0]] entry_x entry_y
  $entry setLocation [expr {int($entry_x)}] [expr {int($entry_y)}]
  $entry setPlacementStatus PLACED
  foreach inst $group {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [new_net "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  $si connect $previous
  touch $previous
  dict incr chain_length $chain [llength $group]
  puts $changes "scan chain $chain: [llength $group] flops of stage $stage ahead of [$after getName], [dict get $chain_length $chain] flops"
}

# legalize the new cells alone, on the free sites; the 1.0 cells stay locked until the routes are done
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_old_places "the first legalization"

# repair of the new nets; the 1.0 cells and nets are dont_touch
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $old_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
# As in the 1.0 flow, the scan_en constant is lifted for the slew and load repair.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
# The new shift and stage paths cross leaves whose skew the sign-off's fast corner reads about 6 ps
# worse than this session, so their hold repair keeps 10 ps more in hand than the 1.0 flow.
repair_timing -hold -hold_margin [expr {$hold_margin + 10}]
check_old_places "repair"
detailed_placement
check_old_places "the second legalization"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name]} {
    $inst setPlacementStatus [dict get $old_cells $name]
  }
}

# routes: every touched 1.0 net is routed again in full
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $clock_layers
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
check_antennas -report_file $build/reports/antenna_eco.txt
check_old_places "routing"

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
filler_placement $fill_cells
global_connect
check_placement
check_old_places "fill"

# what the change did
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $old_cells [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    incr added
  }
}
puts $changes "cells added $added, new registers [llength $new_registers], touched 1.0 nets [dict size $touched]"
foreach {name master} $removed {
  puts $changes "removed $name ($master), the constant driver of a changed register"
}
close $changes

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/6_final.v
write_sdc $build/6_final.sdc
extract_parasitics -ext_model_file $rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
stage_reports final

# slew and load with scan_en free, which function mode's reports hide
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_scan_enable_limits.txt
