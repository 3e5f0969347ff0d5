# Synthesis of pmud with gatesyn, at the slow corner
set platform $env(PLATFORM_DIR)
set out $env(SYNTH_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $env(THREADS)

# libraries: LVT first (flops and clock cells), then RVT and SLVT, macros last
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x128.lef

# Bars: the platform's weak cells, scan flops (swapped in by the layout), inferred clock gates,
# latches, falling-edge flops, DFFHQx4 (no scan twin) and every non-LVT register.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DHL* DLL* DFFL* DFFHQx4*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}

# each constant output its own tie cell, so the layout can free the scan outputs one by one
set_tie_cells -per_port

# registers stay as written: one cell per RTL bit, never its complement
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# cells grouped by unit for the counts, optimised across the borders
set_keep_hierarchy -all -across

read_rtl -top pmud {*}$env(RTL_FILES)

# Synthesis aims 150 ps inside the sign-off clock on clk, so that a stage leaves synthesis with
# about 500 ps of logic and the tree, the wires and legalization fit in the rest. The port
# budgets keep their sign-off values: a port path is a flop and a buffer that synthesis can't
# shorten, and a port that missed by 150 ps would have it relax the whole clock (FLOW-042).
set margin 150
proc keep_port_budget {command args} {
  set clock [lsearch -exact $args -clock]
  set late [lsearch -exact $args -max]
  if {$clock >= 0 && $late >= 0 && [lindex $args $clock+1] eq "clk"} {
    lset args $late+1 [expr {[lindex $args $late+1] - $::margin}]
  }
  sdc_$command {*}$args
}
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} {
  keep_port_budget set_input_delay {*}$args
}
proc set_output_delay {args} {
  keep_port_budget set_output_delay {*}$args
}
read_sdc -read_dir /opt/signoff $env(SDC)
set_clock_uncertainty -setup [expr {25 + $margin}] [get_clocks clk]

synthesize -stages $out/stages
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells_by_module.txt
write_netlist -flat $out/pmud.v
write_netlist $out/pmud_hier.v
write_register_record -flat $out/registers.tsv
