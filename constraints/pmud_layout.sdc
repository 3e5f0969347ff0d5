# Layout: the function constraints, with the hold budgets of the chain inputs from shift mode (ps, fF)
set ::layout_constraints 1
source constraints/pmud_func.sdc

# resets
# Shift mode gives the resets the earliest arrival at the mean clock arrival, and the synchronizers
# beside their pins missed removal by 14 ps, so the layout repairs hold on them with that arrival.
set_input_delay {*}$compute -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# scan inputs
# Function mode holds the chain inputs low, so their hold checks, which shift mode keeps, would
# get no repair. The layout times them free, with the shift mode's earliest arrival and no setup bound.
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}$compute -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[26] scan_in[27]}]
