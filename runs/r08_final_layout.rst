r08: 28 scan chains, port buffers, layout to GDS
================================================

Changes from r07: 28 scan ports (26 chains on ``clk`` of 547 or 548 flops, 2
on ``hclk`` of 169), a buffer on every switching port (486 input and 127
output buffers), the layout SDC that times the chain inputs, a 15 ps hold
margin, slew and capacitance margins in repair, and clock leaves aimed at
20 ps. ``make gds THREADS=8`` took four minutes from synthesis to GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - setup WNS (SS)
     - hold WNS (FF)
   * - placement, ideal clocks
     - −66.4 ps
     - −8.8 ps
   * - clock tree
     - +16.7 ps
     - +15.0 ps
   * - global route
     - +11.9 ps
     - +15.0 ps
   * - routed, extracted
     - +18.7 ps
     - −35.9 ps
   * - after the ECO
     - +8.6 ps
     - +15.0 ps

The router left 0 violations after the ECO. 86,788 placed cells (28,002
LVT, 53,421 RVT, 5,365 SLVT = 6.2%), 1,112 clock buffers all LVT, 60%
utilization. Placement alone missed the −41 ps bar this time (−66.4 ps, on
the decision's threshold multiplier and noise sums); r03 met it on the same
RTL with other settings, so placement is sensitive to small netlist changes.

Checks run on this layout:

* ``signoff run --only structure,slack,electrical,clocks,rtl``: structure 7
  of 7, electrical 13 of 13 (every port buffered), slack 45 of 45 in both
  modes at every corner, rtl 7 of 7 with the retimed registers listed. The clocks check
  passed 14 of 16 items: the clock-pin slew at TT was 62.7 ps at 3 pins
  (``u_buffer.read_select``) against 60 ps, down from 84.7 ps at 58 pins in
  r07.
* equivalence of the placed netlist with the RTL: proved.
* own checks: scan shift through all 28 chains of the final netlist (pass),
  reset from X on the synthesized and final netlists (pass), SLVT share,
  LVT flops and clock buffers, utilization 52.99% and aspect 1.3003 (pass).

Not run on this layout: the whole sign-off (75 minutes), so DRC, LVS, IR drop,
power, gate simulation and the record are last known from r06.
