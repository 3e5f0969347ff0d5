# Fanout, sink spread and worst setup slack of every register output, at the slow corner
source flow/setup.tcl
read_db $::env(REGISTER_DB)

# A routed database is timed on its extracted wires, and its port budgets take the tree's mean
# arrival, so the tree is flagged before the constraints are read. A placed one is timed on
# placement estimates with ideal clocks.
set routed [info exists ::env(REGISTER_SPEF)]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(REGISTER_SPEF)
} else {
  estimate_parasitics -placement
}
report_worst_slack -max

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

proc repeater {master} {
  regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# sinks of one register output through the buffers and inverters behind it
proc trace_sinks {net} {
  set sinks {}
  set repeaters 0
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[repeater [[$inst getMaster] getName]]} {
          incr repeaters
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          lappend sinks [pin_location $iterm]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        lassign [$bterm getFirstPinLocation] found x y
        if {!$found} {
          error "port [$bterm getName] has no pin"
        }
        lappend sinks [list $x $y]
      }
    }
    set nets $next
  }
  return [list $sinks $repeaters]
}

# one row a register output
set output [open $::env(REGISTER_DATA) w]
puts $output [join {instance pin master x y fanout repeaters sink_xmin sink_ymin sink_xmax sink_ymax slack} \t]
set registers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|ASYNC_DFF)} $master]} continue
  incr registers
  lassign [$inst getLocation] inst_x inst_y
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [trace_sinks [$iterm getNet]] sinks repeaters
    set pin_name [[$iterm getMTerm] getName]
    set box {NA NA NA NA}
    if {[llength $sinks]} {
      set xs [lmap sink $sinks {lindex $sink 0}]
      set ys [lmap sink $sinks {lindex $sink 1}]
      set box [lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] {format %.3f [expr {$value / $unit}]}]
    }
    set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/$pin_name"]
    set slack NA
    if {[llength $pin]} {
      set slack [get_property $pin slack_max]
    }
    puts $output [join [concat [list [$inst getName] $pin_name $master [format %.3f [expr {$inst_x / $unit}]] \
      [format %.3f [expr {$inst_y / $unit}]] [llength $sinks] $repeaters] $box [list $slack]] \t]
  }
}
close $output
if {!$registers} {
  error "no registers in $::env(REGISTER_DB)"
}
puts "registers $registers written to $::env(REGISTER_DATA)"
