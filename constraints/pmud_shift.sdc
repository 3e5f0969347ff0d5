# Scan shift mode: both clocks at 100 MHz, scan_en high (ps, fF)
set clk_period 10000.0
set hclk_period 10000.0
source constraints/pmud_clocks.tcl

# scan
# The chains shift in this mode, so the enable is held high.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# ports on clk: chains 0 to 25 and the compute side
set compute [at_mean_arrival clk]
set compute_in [get_ports {rst_n bs_valid bs_data[*] bs_beam[*] bs_symbol[*] bs_prb[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25]}]
set compute_out [get_ports {bs_ready res_valid res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25]}]
set_input_delay {*}$compute -max 2000 $compute_in
set_input_delay {*}$compute -min 0 $compute_in
set_output_delay {*}$compute -max 2000 $compute_out
set_output_delay {*}$compute -min 0 $compute_out

# ports on hclk: chains 26 and 27 and the fabric side
set fabric [at_mean_arrival hclk]
set fabric_in [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[26] scan_in[27]}]
set fabric_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[26] scan_out[27]}]
set_input_delay {*}$fabric -max 2000 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max 2000 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# crossings between clk and hclk
# The clocks stay asynchronous in shift and no chain crosses them, so each functional crossing is bounded to one destination period.
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No edge relation holds between the clocks, so a crossing has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
