# Static drop of a routed layout on each rail over one window of the workload: the cells' power from
# that window's SAIF with the power settings of flow/power_windows.tcl, fed at the sign-off's points.
# With IR_GRID set, the layout's own grid is ripped up and rebuilt from that settings file first, so
# that grid variants can be compared on the same currents. The macros draw only what their Liberty
# gives, without the sign-off's fixed macro power, so the figures serve to compare, not to sign off.
set layout $::env(IR_LAYOUT)
set signoff $::env(IR_SIGNOFF)
set out $::env(IR_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set platform $::env(PLATFORM_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "ir_window: [llength $found] TT libraries for $group $vt in $lib_dir"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $signoff/power/macro0.lib
read_liberty $signoff/power/macro1.lib

read_db $layout/6_final.odb
read_spef $layout/6_final.spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
read_saif -scope TOP/pmud_tb/dut $::env(IR_SAIF)
report_power -digits 4 > $out/power.txt

# a grid variant: the layout's special wires go, and the power stage's grid is built again
if {[info exists ::env(IR_GRID)] && $::env(IR_GRID) ne ""} {
  source $::env(LAYOUT_SETTINGS)
  source $::env(IR_GRID)
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  source flow/power_grid.tcl
}

# The kit gives M8 and M9 no resistance, so they take M7's sheet resistance at their own width.
set_layer_rc -layer M8 -resistance [expr {1.25311e-2 * 0.032 / 0.040}]
set_layer_rc -layer M9 -resistance [expr {1.25311e-2 * 0.032 / 0.040}]

foreach {net volts} {VDD 0.7 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts -corner [sta::cmd_scene]
  analyze_power_grid -net $net -vsrc $::env(IR_SOURCES_$net) -voltage_file $out/voltage_$net.csv
}
