# Layout settings of release 3.0, the gated netlist at the 1.0 outline, by stage (um unless named)

# libraries
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*_R SDF*_SL DFF*_R DFF*_SL ICG* DHL* DLL* DFFL* DFFHQx4*}

# floorplan
# The outline froze with the RTL: the first layouts sized the core at 53% utilization and 1.3
# times as tall as wide, which gave this core on the frozen netlist.
set core_width 167.724
set core_height 218.160
set core_margin 2.16
set macro_halo 2.0
set buffer_channel 10.0
set buffer_row_gap 2.016
set uetable_inset 20.0
set edge_clearance 14.0
set narrow_channel 8.0
set capture_depth 10.0

# pins
set edge_pin_layers {M4 M6}
set south_pin_layers {M5 M7}
set west_pin_span {0.1667 0.8333}
# east and south pins at the places and on the layers of the released 1.0 to 1.3 abstract
set pin_lef views/metal/pmud.lef
set pin_script flow/pins_released.tcl

# taps
set tap_distance 25.0

# power grid
set rail_pitch 0.54
set strap_pitch 5.4
set upper_pitch 10.8
set mesh_pitch 21.6
# Two more VSS straps on M8 in each mesh pitch, between the pairs: the VSS bumps' first row lies
# 35 um from the south edge, and at the rated throughput the drop on VSS there was over 2% (run r51).
# M8 carries no signal, so no routing track is taken.
set grid_straps {VSS M8 1.6 21.6 9.0 VSS M8 1.6 21.6 16.0}
set supply_pin_layer M9

# routing
set signal_layers M2-M7
set clock_layers M4-M7
# global-route capacity held back by layer, and the most setup slack that global routes may cost
set route_adjustments {M2-M3 0.3 M4-M7 0.2}
set route_slack_loss 100
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# placement
set place_density 0.62
# The gated netlist's worst placed paths (a deeper decision select than 1.0's) were 67 ps short
# with slew repair alone, so placement sizes for delay too, as the compact outline does.
set place_setup_repair 1
set scan_clk_chains 26
set scan_hclk_chains 2
set scan_chain_limit 600

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
# The tree builder's 37 ps aim at the registers came out at 85 ps at TT on routed leaves, over the
# 60 ps that sign-off allows, so the leaves aim at 20 ps.
set clock_leaf_slew 20
set port_skew_limit 40.7
set hold_margin 15
# repair keeps this share (percent) of the slew and capacitance limits in hand for extraction
set slew_margin 15
set cap_margin 10

# downsizing after routing
# The SRAM paths rest on typical views with a doubled derate, so the stage keeps the flow's margins
# at the slow and fast corners rather than spending them.
set downsize_setup_floor 15.0
# only cells with this much setup slack at their output (ps) take a smaller size
set downsize_slack 60.0
set downsize_hold_floor 10.0
# the libraries' slew limit at SS (ps), which the resized nets keep with the flow's slew margin
set downsize_slew_limit 320.0
# kept in hand over both floors while the cells are picked on global-route wires (ps)
set downsize_guard 5.0
