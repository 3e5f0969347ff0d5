# Pins of the released outline
source flow/pins_west.tcl

# east and south pins where the placement wants them
set_io_pin_constraint -pin_names {hclk hresetn res_valid res_data[*] ahb_*} -region right:*
set_io_pin_constraint -pin_names {scan_en scan_in[*] scan_out[*]} -region bottom:*
place_pins -hor_layers $edge_pin_layers -ver_layers $south_pin_layers
