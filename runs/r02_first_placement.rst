r02: first placement at 1.2288 GHz
==================================

``make place`` took the netlist of r01 through the floorplan, the scan swap
(22 chains of about 590 flops on ``clk``, 2 of 169 on ``hclk``), the power
grid and global placement, with ideal clocks, 25 ps uncertainty and 5%
derates. Placed utilization is 58%.

Worst setup slack was −94.8 ps (TNS −8.2 ns over 584 endpoints), worst hold
−8.8 ps. Failing endpoints by unit: combine 220, despread 178, decide 157,
context 19, sequence 7, lane 3. The worst paths:

::

   u_combine.acc[10][3][18] -> u_combine.acc[10][3][23]         -94.8 ps
   u_combine.acc[10][3][18] -> u_combine.cpy_acc[1313]          -83.8 ps
   u_combine.cpy_set        -> u_decide.s1_noise[1][0][14]      -59.5 ps
   u_framer.fr_phase[12]    -> u_despread...element_out[6]       -52.9 ps
   u_lane.en_energy[240]    -> u_combine.acc[10][2][26]         -51.7 ps

The accumulate path runs through weak x1 cells and a full-adder chain (859 ps
of arrival): synthesis met its own estimate with a slow adder, and the
accumulate stage also carries the beam-match select and the first-vector
load. The decision took UE 0 straight from the context through the set
multiplexer, and despreader stage 2 held the phase select, the variable
shift, the rounding and the saturation.

Fixes that followed: a synthesis budget tighter than the sign-off clock, so
that every stage is held to about 500 ps of logic at synthesis (design review
R10); in the RTL, a third despreader stage, a register stage ahead of the
accumulators, and UE 0 taken from the latched records, using two of the four
spare latency cycles.
