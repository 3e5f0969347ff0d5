r06: first routed layout and the first whole sign-off
=====================================================

The flow ran through the clock tree, routing and the ECO stage to a merged
GDS (``THREADS=8``), on the retimed RTL with 22 scan chains of up to 700
flops (the stitch had stopped at 600; r08 widens the ports instead).

Clock tree: LVT buffers from a BUFx16f root at the west ``clk`` pin,
12,967 sinks, latency 277 to 293 ps, skew 15 ps; the six macros hang on the
nearest ungated register leaf. 3,900 hold buffers went in at SS and FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - setup WNS (SS)
     - hold WNS (FF)
   * - placement
     - −75.2 ps
     - −9.5 ps
   * - clock tree
     - +12.5 ps
     - +8.0 ps
   * - global route
     - +11.1 ps
     - +8.0 ps
   * - routed, extracted
     - +38.3 ps
     - −29.0 ps
   * - after the ECO
     - +11.4 ps
     - +8.2 ps

Global routing showed no real overflow, and the router left 0 violations.

``signoff run signoff/pmud.toml`` on that layout (75 minutes, ``-j 4``)
gave SIGNOFF FAIL. Passed: lock, design, size, placement, crossings, grid,
LVS, equivalence, parasitics, corners, coverage, bench, power (64.3 mW),
macros, routing, IR drop (VDD 1.31%, VSS 1.36% of the supply, limit 2%),
exceptions, constrained, sdc, gate simulation, mutants, goals. Setup slack
+16.8 ps. Failed, with the fix that followed:

::

   slack hold/shift/SS  -0.0608 ns  scan_in[13] -> ...rec_beams[0][3][54]/SI
   slack hold/func/FF   -0.0003 ns  despread element_out -> u_buffer.u_ram[0] wd_in
   electrical slew      0.3516 ns (at most 0.32) at rebuffer880/A
   electrical port_buffers  95 ports meet logic with no buffer
   clocks slew/TT       84.9 ps (at most 60) at u_combine.entry_energy[7][1][5]/CLK
   drc M4.AUX.3         16 'M4 may not bend', M4.S.2 5 spacing
   rtl registers        150 of 15200 next states differ (u_context.rec_valid ...)
   structure            unread AHB burst/protection inputs, constant ahb_hrdata[31]

* Shift hold: function mode holds ``scan_in`` low, so the flow never saw
  those paths; every layout stage now reads ``constraints/pmud_layout.sdc``,
  which times the chain inputs with the shift mode's earliest arrival.
* Function hold: the hold margin in repair went from 8 to 15 ps.
* Slew: repair keeps 15% of the slew and 10% of the capacitance limits in
  hand for extraction.
* Port buffers: see r08.
* Clock pin slew at TT: the tree builder's leaves now aim at 20 ps.
* Structure: the unread and constant ports are listed with their reasons.
* DRC: the M4 markers lie at the macros' supply-pin vias and beside the
  buffer macros' east edges. Not fixed; they stand in ``signoff/pending``.
* RTL registers: the RTL changed during that run, so this is rechecked on
  r08.
