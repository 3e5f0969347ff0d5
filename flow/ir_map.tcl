# Static IR drop of a placed layout on each rail, from its feed points, cell by cell
source flow/load.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The kit gives M8 and M9 no resistance, so they take M7's sheet resistance at their own width.
set_layer_rc -layer M8 -resistance [expr {1.25311e-2 * 0.032 / 0.040}]
set_layer_rc -layer M9 -resistance [expr {1.25311e-2 * 0.032 / 0.040}]

foreach {net volts} {VDD 0.7 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts -corner slow
  analyze_power_grid -net $net -corner slow -vsrc $::env(IR_SOURCES_$net) \
    -voltage_file $::env(IR_DIR)/voltage_$net.csv
}
report_power -corner slow > $::env(IR_DIR)/power.txt
