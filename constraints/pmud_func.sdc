# Function mode: clk at 1.2288 GHz, hclk at 400 MHz (ps, fF)
set clk_period 813.8
set hclk_period 2500.0
source constraints/pmud_clocks.tcl

# scan
# The chains do not shift in function, so the enable is held low there.
set_case_analysis 0 [get_ports scan_en]
# The chain inputs have no function and no budget, so they are held low with the enable.
set_case_analysis 0 [get_ports {scan_in[*]}]

source /opt/signoff/sdc.tcl

# beamspace input and bs_ready, west edge
set compute [at_mean_arrival clk]
set beamspace_in [get_ports {bs_valid bs_data[*] bs_beam[*] bs_symbol[*] bs_prb[*]}]
set_input_delay {*}$compute -max 530 $beamspace_in
set_input_delay {*}$compute -min 0 $beamspace_in
set_output_delay {*}$compute -max 530 [get_ports bs_ready]
set_output_delay {*}$compute -min 0 [get_ports bs_ready]

# results, east edge
set results [get_ports {res_valid res_data[*]}]
set_output_delay {*}$compute -max 370 $results
set_output_delay {*}$compute -min 0 $results

# AHB-Lite slave, east edge
set fabric [at_mean_arrival hclk]
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 1100 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1100 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# scan outputs
# A zero delay makes each chain output an endpoint on its own clock, so the false path below can name it.
set_output_delay {*}$compute 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25]}]
set_output_delay {*}$fabric 0 [get_ports {scan_out[26] scan_out[27]}]
# In function the chain outputs carry no meaning (PMUD interface, Ports) and nothing samples them.
set_false_path -to [get_ports {scan_out[*]}]

# resets
# Both resets are asynchronous and reach only their synchronizers, so the wire is bounded to one period of the receiving clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n hresetn}] -to [get_clocks clk]
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports {rst_n hresetn}] -to [get_clocks hclk]
# The synchronizers release the resets, so hold on the raw inputs means nothing in function. The
# layout keeps the check, because shift mode times the resets' removal at the synchronizers.
if {![info exists ::layout_constraints] || !$::layout_constraints} {
  set_false_path -hold -from [get_ports {rst_n hresetn}]
}

# crossings between clk and hclk
# The clocks are asynchronous and every crossing ends in a synchronizer or a held payload, so each is bounded to one destination period.
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No edge relation holds between the clocks, so a crossing has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
