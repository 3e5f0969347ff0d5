# A top that holds only pmud: the block's clocks, drivers, loads and port budgets, the budgets as numbers (ps)
set clk_period 813.8
set hclk_period 2500.0
source constraints/pmud_clocks.tcl

# The block's timing model already holds its own derates, so it gets none here.
set_timing_derate -early -cell_delay 1.0 [get_cells u_pmud]
set_timing_derate -late -cell_delay 1.0 [get_cells u_pmud]

# Budgets from the block's reference registers, whose early and late arrival the flat timing of the
# same corner gives, as the block's own constraints take them from their reference pins.
source $::env(HARNESS_REFERENCE)
proc budget {ports clock outside} {
  global reference
  set ports [get_ports $ports]
  if {[get_property [lindex $ports 0] direction] eq "input"} {
    set_input_delay -clock $clock -max [expr {$reference($clock,late) + $outside}] $ports
    set_input_delay -clock $clock -min $reference($clock,early) $ports
  } else {
    set_output_delay -clock $clock -max [expr {$outside - $reference($clock,early)}] $ports
    set_output_delay -clock $clock -min [expr {-$reference($clock,late)}] $ports
  }
}

# beamspace input and bs_ready, west edge
budget {bs_valid bs_data[*] bs_beam[*] bs_symbol[*] bs_prb[*]} clk 530
budget bs_ready clk 530

# results, east edge
budget {res_valid res_data[*]} clk 370

# AHB-Lite slave, east edge
budget {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready} hclk 1100
budget {ahb_hreadyout ahb_hrdata[*] ahb_hresp} hclk 1100

# scan
set_case_analysis 0 [get_ports {scan_en scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# resets
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n hresetn}] -to [get_clocks clk]
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports {rst_n hresetn}] -to [get_clocks hclk]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# crossings
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
