r09 SRAM clock buffers and a DRC sample of r08
==============================================

Cause of the slew miss
----------------------

The clock check of r08 measured 62.7 ps at TT on three register clock pins
(``u_buffer.read_select[0]`` and two more), against 60 ps. A timing session
at TT on the r08 database with the sign-off TT parasitics showed only two
leaf nets above 40 ps, and both carried two SRAM clock pins:

.. code-block:: text

   clknet_leaf_323_clk  62.6 ps  BUFx12f, 15 pins, 38.6 um of wire
   clknet_leaf_179_clk  56.8 ps  BUFx12f, 22 pins, 26.4 um of wire

Every other leaf stayed near 13 ps. An SRAM clock pin loads 25 fF, about
fifty flop clock pins, and the clock-tree stage had hung the four buffer
SRAMs in pairs on the leaf of their nearest flop.

Fix
---

The clock-tree stage now gives each SRAM a buffer of its own, of the leaf
buffer's type, fed from the leaf buffer's input net and placed beside the
SRAM's clock pin. The SRAM keeps the depth of the flops on that leaf.

``make gds THREADS=8`` rebuilt everything from synthesis:

.. list-table::
   :header-rows: 1

   * - Stage (flow timing, SS setup, FF hold)
     - r08
     - r09
   * - placement, ideal clocks
     - −66.4 / −8.8 ps
     - −66.4 / −8.8 ps
   * - clock tree
     - +16.7 / +15.0 ps
     - +14.6 / +15.0 ps
   * - global route
     -
     - −18.9 ps before repair
   * - final (extracted)
     - +8.6 / +15.0 ps
     - +6.6 / +15.0 ps
   * - router violations
     - 0
     - 0

Port registers lie within −1.8 to +5.1 ps of the mean arrival (limit
40.7 ps). Utilization is 60%.

DRC on r08
----------

``signoff run --only drc`` on the r08 layout (default sample, 83 of the
die's 414 windows, 1,044 s) found no marker outside the rules that stock
blocks break, and failed only because the pending rows M4.AUX.3 and M4.S.2
had nothing under them. Those rows are removed. Two M4.S.2 pairs lie inside
the ``fakeram_256x128`` abstract itself (a 24 nm signal pin 24 nm from a
supply pin) and are not counted, since they lie within the macro. The
markers of r06 were not seen again. The other 331 windows were not checked.

Not run
-------

The whole sign-off on r09 was started and stopped at the end of the working
session, before any layout check. The clock-pin slew on r09 is therefore not
measured by the clock check, and DRC, LVS, IR drop and power are last known
from r06 (IR 1.31/1.36%, 64.3 mW, LVS pass).
