# Pins of release 3.0: west as in 1.0, east and south with the shapes of the released abstract
source flow/pins_west.tcl

# East and south pins take their shapes from the released abstract to the database unit, since
# the placer's own pins on M6 and M7 reach 69 nm into the die on one side and place_pin makes 70.
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set lef [open $pin_lef]
set placed 0
set pin ""
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    set layer ""
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {$pin ne "" && $layer ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    if {[regexp {^(hclk|hresetn|res_|ahb_|scan_)} $pin]} {
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL"} {
        error "released pin $pin is not a port of the design"
      }
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
      $bpin setPlacementStatus PLACED
      incr placed
    }
    set pin ""
  }
}
close $lef
if {$placed != 218} {
  error "released pins: $placed east and south pins read from $pin_lef, 218 expected"
}
