# Clock tree: one register tree per clock with the macros' clock pins on it, then timing repair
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

set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -max_skew 25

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
    if {$driver eq "" || ![string match *BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# each macro on the ungated leaf net of the nearest flop of its clock
set leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![string match *DF* [[$inst getMaster] getName]]} continue
  set net [$clock getNet]
  if {![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] [list [buffered_root $net] [$inst getBBox]]
  }
}
dict for {name root} $macro_clocks {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set best ""
  set distance 1e18
  dict for {leaf entry} $leaves {
    lassign $entry leaf_root place
    if {$leaf_root ne $root} continue
    set gap [expr {abs([$place xMin] - [$box xMin]) + abs([$place yMin] - [$box yMax])}]
    if {$gap < $distance} {
      set distance $gap
      set best $leaf
    }
  }
  if {$best eq ""} {
    error "no ungated leaf of $root near $name"
  }
  [$inst findITerm clk] connect [$block findNet $best]
  puts "clock: $name on $best"
}

# port budgets against the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
write_db $build/4_cts.odb

report_clock_skew > $build/reports/cts_skew.txt
report_worst_slack -max > $build/reports/cts_slack.txt
report_worst_slack -min >> $build/reports/cts_slack.txt
report_tns >> $build/reports/cts_slack.txt
