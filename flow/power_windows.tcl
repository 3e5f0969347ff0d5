# Power of the routed layout over one window of the workload, from that window's SAIF, with
# the sign-off's power settings: TT cells, its macro Liberty, its port loads and drivers
set layout $::env(POWER_LAYOUT)
set signoff $::env(POWER_SIGNOFF)
set window $::env(POWER_WINDOW)
set out $::env(POWER_OUT)
set tag $window
if {[info exists ::env(POWER_NAME)] && $::env(POWER_NAME) ne ""} {
  set tag $::env(POWER_NAME)
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(THREADS)

# TT libraries of every flavour, then the macros
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "power_windows: [llength $found] TT libraries for $group $vt in $lib_dir"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $signoff/power/macro0.lib
read_liberty $signoff/power/macro1.lib

read_db $layout/6_final.odb
set spef $layout/6_final.spef
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  set spef $::env(POWER_SPEF)
}
read_spef $spef

# No clock is defined, as in the sign-off's power step: every pin takes the simulated activity.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc

read_saif -scope TOP/pmud_tb/dut $out/saif/$window.saif

file mkdir $out/power
report_power -digits 6 > $out/power/$tag.report

# per-instance power, and every signal pin that the SAIF did not annotate
set table [open $out/power/$tag.tsv w]
set left [open $out/power/$tag.unannotated w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set missing 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "saif"} {
      incr missing
      puts $left [get_full_name $pin]
    }
  }
}
close $table
close $left
puts "POWER-WINDOW $tag pins $pins unannotated $missing"

# Clock-pin power of the flops and macros: their other pins are held still at the duty they had
# (to a hundredth), so what is left of their internal power is what a clock gate takes off in an
# idle cycle. The pins go in one command a duty, since a command a pin took over half an hour.
if {[info exists ::env(POWER_CLOCK_PINS)] && $::env(POWER_CLOCK_PINS)} {
  set clocked {}
  array set still {}
  foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {![regexp {^(SDF|DFF|fakeram)} $cell]} continue
    lappend clocked $inst
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      if {[get_property $pin lib_pin_name] in {CLK clk}} continue
      lappend still([format %.2f [lindex [get_property $pin activity] 1]]) $pin
    }
  }
  foreach duty [array names still] {
    set_power_activity -pins $still($duty) -density 0 -duty $duty
  }
  set table [open $out/power/${tag}_clock_pins.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst $clocked {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
  puts "POWER-WINDOW $tag clock pins of [llength $clocked] flops and macros, [array size still] duties"
}
