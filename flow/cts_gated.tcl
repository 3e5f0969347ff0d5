# Clock tree through the clock gates of release 3.0: bank gates at their banks, macro gates at their macros
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc gate_output_net {inst} {
  return [[$inst findITerm GCLK] getNet]
}

# bank gates to the centroid of their registers' clock pins
set gates {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [gate_output_net $inst]
  set macro ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro [$iterm getInst]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {$macro ne ""} {
    dict set macro_gates [$macro getName] [$inst getName]
    continue
  }
  if {![llength $xs]} continue
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - $width / 2}]
  set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - $height / 2}]
  $inst setLocation $cx $cy
  $inst setPlacementStatus PLACED
  lappend gates [$inst getName]
}
detailed_placement
puts "bank gates placed at their banks: [llength $gates], macro gates: [dict size $macro_gates]"

# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the flops. So
# each macro's gate leaves the tree now, and after the tree its clock pin joins the input net of
# the nearest leaf buffer, at the depth of the buffer that 1.0 gave each macro.
set macro_clocks {}
dict for {macro gate} $macro_gates {
  set pin [[$block findInst $gate] findITerm CLK]
  dict set macro_clocks $macro [list $gate [[$pin getNet] getName]]
  $pin disconnect
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [dict exists $macro_clocks [$inst getName]]} continue
  error "macro [$inst getName] has no clock gate of its own"
}

# tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_slew $clock_leaf_slew

# the clock port above a leaf net through buffers alone, or none behind a clock gate
proc buffered_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# ungated leaf nets of each clock, with their flops' places
set leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![string match *DF* [[$inst getMaster] getName]]} continue
  set net [$clock getNet]
  if {![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] [list [buffered_root $net] {}]
  }
  set box [$inst getBBox]
  set entry [dict get $leaves [$net getName]]
  dict set leaves [$net getName] [list [lindex $entry 0] [concat [lindex $entry 1] [list [$box xMin] [$box yMin]]]]
}

set report [open $build/reports/cts_macros.txt w]
dict for {name entry} $macro_clocks {
  lassign $entry gate_name root
  set inst [$block findInst $name]
  set gate [$block findInst $gate_name]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set best ""
  set distance 1e18
  dict for {leaf leaf_entry} $leaves {
    lassign $leaf_entry leaf_root places
    if {$leaf_root ne $root} continue
    foreach {px py} $places {
      set gap [expr {abs($px - $x) + abs($py - $y)}]
      if {$gap < $distance} {
        set distance $gap
        set best $leaf
      }
    }
  }
  if {$best eq ""} {
    error "no ungated leaf of $root near $name"
  }
  set leaf_net [$block findNet $best]
  set leaf_buffer ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "leaf $best of $name has no buffer driving it"
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  [$gate findITerm CLK] connect $parent
  [gate_output_net $gate] setSigType CLOCK

  # The largest gate gave 70 ps of slew at SS into the 25 fF clock pin, so a buffer of the leaf
  # buffer's type drives the pin from the gate's output.
  set suffix [regsub -all {[^A-Za-z0-9]} $name _]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_$suffix"]
  set net [odb::dbNet_create $block "clknet_macro_$suffix"]
  $net setSigType CLOCK
  [$inst findITerm clk] disconnect
  [$buffer findITerm A] connect [gate_output_net $gate]
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net

  # buffer west or east of the pin, whichever side of the macro the pin faces, and the gate beyond it
  set macro_box [$inst getBBox]
  set buffer_width [[$buffer getMaster] getWidth]
  set gate_width [[$gate getMaster] getWidth]
  set gap [expr {round(($macro_halo + 0.5) * $dbu)}]
  if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
    set bx [expr {[$macro_box xMin] - $gap - $buffer_width}]
    set gx [expr {$bx - $gate_width}]
  } else {
    set bx [expr {[$macro_box xMax] + $gap}]
    set gx [expr {$bx + $buffer_width}]
  }
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  $gate setLocation $gx $y
  $gate setPlacementStatus PLACED
  puts $report [format "%s on %s from the input of %s, nearest flop %.1f um away" $name $gate_name \
    [$leaf_buffer getName] [expr {$distance / double($dbu)}]]
}
close $report
global_connect

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each gate is sized like a clock buffer for what it drives: the smallest LVT gate that keeps
# the slew at its output within the leaf aim at the slow corner.
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set sizes [open $build/reports/cts_gates.txt w]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set chosen ""
  foreach size $gate_sizes {
    replace_cell $name $size
    set slew [get_property [get_pins "[string map {\\ {}} $name]/GCLK"] slew_max]
    set chosen $size
    if {$slew <= $clock_leaf_slew} break
  }
  set fanout [expr {[llength [[gate_output_net $inst] getITerms]] - 1}]
  puts $sizes [format "%s %s fanout %d slew %.1f ps" $name $chosen $fanout $slew]
}
close $sizes
detailed_placement

repair_clock_nets
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
write_db $build/4_cts.odb

source flow/reports.tcl
stage_reports cts
