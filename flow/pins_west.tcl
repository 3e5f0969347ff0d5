# west pins spread evenly over the middle two thirds, element 0 of bs_data northmost as the
# despreader slices stand, with the clock, reset and sideband in the middle
set west_low [expr {[lindex $west_pin_span 0] * $die_height}]
set west_high [expr {[lindex $west_pin_span 1] * $die_height}]
set west_pins {}
for {set bit 0} {$bit < 192} {incr bit} {
  lappend west_pins "bs_data\[$bit\]"
}
lappend west_pins clk rst_n bs_valid bs_ready
foreach {bus width} {bs_beam 6 bs_symbol 4 bs_prb 9} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend west_pins "$bus\[$bit\]"
  }
}
for {set bit 192} {$bit < 384} {incr bit} {
  lappend west_pins "bs_data\[$bit\]"
}
set step [expr {($west_high - $west_low) / [llength $west_pins]}]
set index 0
foreach pin $west_pins {
  set layer [lindex $edge_pin_layers [expr {$index % 2}]]
  set y [expr {$west_high - ($index + 0.5) * $step}]
  place_pin -pin_name $pin -layer $layer -location [list 0 $y] -force_to_die_boundary
  incr index
}
