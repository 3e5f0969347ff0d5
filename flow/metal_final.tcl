# Metal-only change, last step: the spliced layout read back, extracted and reported
set ::clock_tree_built 1
source flow/setup.tcl
read_def $build/metal_spliced.def
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
source flow/reports.tcl
set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/6_final.v
write_sdc $build/6_final.sdc
check_antennas -report_file $build/reports/antenna_metal.txt
extract_parasitics -ext_model_file $rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
stage_reports final

# worst setup at SS and hold at FF, overall and through each used spare; scan_en is free in
# this constraint set, so the splice's shift path is timed as well
proc worst {corner delay args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set report [open $build/reports/metal_changes.txt w]
puts $report [format "setup at SS: %+.2f ps" [worst slow max]]
puts $report [format "hold at FF: %+.2f ps" [worst fast min]]
puts $report "paths through the used spares (worst setup at SS, worst hold at FF):"
set used [open $::env(METAL_USED)]
set names [lsort -unique [regexp -all -inline {"name": "spare_[^"]+"} [read $used]]]
close $used
foreach item $names {
  regexp {"name": "(spare_[^"]+)"} $item -> name
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[string match spare_*_lo [[$iterm getNet] getName]] || [string match spare_*_hi [[$iterm getNet] getName]]} continue
    set pin $name/[[$iterm getMTerm] getName]
    set setup [worst slow max -through [get_pins $pin]]
    set hold [worst fast min -through [get_pins $pin]]
    if {$setup eq "" && $hold eq "" && ![$iterm isClocked] && [[$iterm getMTerm] getName] ne "CLK"} {
      set setup [worst slow max -to [get_pins $pin]]
      set hold [worst fast min -to [get_pins $pin]]
    }
    set figures {}
    foreach slack [list $setup $hold] {
      lappend figures [expr {$slack eq "" ? "      none" : [format "%+9.2f ps" $slack]}]
    }
    puts $report [format "  %-24s %s %s" $pin {*}$figures]
  }
}
close $report
