# Clock tree: one LVT tree per clock with the macros' clock pins on the register tree, then repair at both corners
source flow/load.tcl
set block [ord::get_db_block]

# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# flops, so their clock pins leave the net now and join the nearest leaf after the tree.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set macro_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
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

# each macro on the ungated leaf net of the nearest flop of its clock, measured to its clock pin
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
dict for {name root} $macro_clocks {
  set inst [$block findInst $name]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set best ""
  set distance 1e18
  dict for {leaf entry} $leaves {
    lassign $entry leaf_root places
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
  # A macro's clock pin loads its net with 25 fF, and two of them on one leaf gave 62.7 ps of
  # slew at TT (limit 60). So each macro gets a buffer of its own, of the leaf buffer's type and
  # on the leaf buffer's input net, beside its clock pin: the same depth as the leaf's flops.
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
  set buffer_name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]} $name _]"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $buffer_name]
  set net [odb::dbNet_create $block "clknet_macro_[regsub -all {[^A-Za-z0-9]} $name _]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  # west or east of the pin, whichever side of the macro the pin faces, by its width and a halo
  set macro_box [$inst getBBox]
  set width [[$buffer getMaster] getWidth]
  set gap [expr {round(($macro_halo + 0.5) * [$block getDbUnitsPerMicron])}]
  if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
    set bx [expr {[$macro_box xMin] - $gap - $width}]
  } else {
    set bx [expr {[$macro_box xMax] + $gap}]
  }
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  puts $report [format "%s on %s from the input of %s, nearest flop %.1f um away" $name $buffer_name \
    [$leaf_buffer getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}
close $report
global_connect

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
write_db $build/4_cts.odb

source flow/reports.tcl
stage_reports cts
