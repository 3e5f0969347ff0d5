# Pins of the compact outline: west as in 1.0, east and south in the order of the 1.0 views
source flow/pins_west.tcl

# east and south pins of 1.0, by their place along the edge
set lef [open $pin_order]
set east {}
set south {}
set pin ""
set die_width_1_0 0.0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*SIZE\s+([\d.]+)\s+BY} $line -> width] && $die_width_1_0 == 0.0} {
    set die_width_1_0 $width
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    set layer ""
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {$pin ne "" && $layer ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    if {[regexp {^(hclk|hresetn|res_|ahb_)} $pin]} {
      lappend east [list $pin $y0]
    } elseif {[string match scan_* $pin]} {
      lappend south [list $pin $x0 $layer]
    }
    set pin ""
  }
}
close $lef
if {[llength $east] != 161 || [llength $south] != 57 || $die_width_1_0 == 0.0} {
  error "pin order: [llength $east] east and [llength $south] south pins read from $pin_order, 161 and 57 expected"
}
set east [lsort -real -index 1 $east]
set south [lsort -real -index 1 $south]

set dbu [$block getDbUnitsPerMicron]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend tables [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box yMax] / double($dbu)}]]
  }
}

# east: spread over the span; in front of a UE table only on M6, since the table blocks M4
set east_low [expr {[lindex $east_pin_span 0] * $die_height}]
set east_high [expr {[lindex $east_pin_span 1] * $die_height}]
set step [expr {($east_high - $east_low) / [llength $east]}]
set index 0
set gap_index 0
foreach entry $east {
  set y [expr {$east_low + ($index + 0.5) * $step}]
  set front 0
  foreach table $tables {
    if {$y > [lindex $table 1] - $macro_halo && $y < [lindex $table 2] + $macro_halo} {
      set front 1
    }
  }
  if {$front} {
    set layer [lindex $east_front_layers 0]
  } else {
    set layer [lindex $edge_pin_layers [expr {$gap_index % 2}]]
    incr gap_index
  }
  place_pin -pin_name [lindex $entry 0] -layer $layer -location [list $die_width $y] -force_to_die_boundary
  incr index
}

# south: the 1.0 places scaled to the edge west of the UE tables, each on its 1.0 layer
set table_west [expr {min([lindex $tables 0 0], [lindex $tables 1 0]) - $macro_halo}]
foreach entry $south {
  lassign $entry name x layer
  place_pin -pin_name $name -layer $layer -location [list [expr {$x * $table_west / $die_width_1_0}] 0] \
    -force_to_die_boundary
}
