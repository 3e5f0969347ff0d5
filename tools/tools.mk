# Tools of each step, for the Makefile; see tools/README.rst

# synthesis (netlist, stages for the equivalence check, counts)
SYNTHESIS = gatesyn tools/synth.tcl

# floorplan, power grid, placement, clock tree, routing and ECO scripts under flow/
LAYOUT = laypnr -exit

# equivalence of a layout netlist with the RTL
EQUIVALENCE = python3 tools/equiv.py

# pictures of a DEF
VIEWER = openroad -no_init -exit

# four-state simulation of a netlist from X, without the cells' specify blocks
SIMULATION = poppy sim -nospecify

# heat maps of a DEF, which need the viewer's window
MAP_VIEWER = openroad -gui -no_init -exit

# two-state simulation of a routed netlist, compiled from Verilator's options
GATE_SIMULATION = poppy verilate
