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
  [$inst findITerm clk] connect [$block findNet $best]
  puts $report [format "%s on %s, nearest flop %.1f um away" $name $best [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}
close $report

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
