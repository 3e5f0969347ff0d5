r10 STATUS fix, ECO on extracted wires, whole sign-off
======================================================

What changed
------------

The bench case ``status`` failed on the frozen RTL. A STATUS read one
``hclk`` cycle after a swap landed gave ``0x2D``: the new ``active_slot``
with ``commit_pending`` still 1, a word the compute side never held. The
AHB slave clears ``commit_pending`` one cycle after the copy that ends the
commit, so the read now masks the bit with the same condition. The bench
case ``walk`` gained four rounds that send table words into the old bank
while a PRB that started before the swap still walks it.

``make signoff THREADS=8 SIGNOFF_ARGS="-j 10 --record"`` then rebuilt the
layout from the changed RTL and ran the whole sign-off. It failed on one
check only:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 967 s
           fail slew/func/SS: 9 pins over; worst u_decide.u_gate.u_cell/SE
           0.3582 ns (at most 0.32), u_context.rec_valid[0][1]$_SDFFE_PP0P_/SE
           0.353 ns (at most 0.32)

The nine pins are scan-enable pins on one net, driven by an INVx1 with
24 fF. Two faults in the flow let it through. The ECO stage extracted the
wires but never read the extraction back, so its repair and the timing views
worked on the global-route estimates. And function mode holds ``scan_en``
at 0, so the repair saw no slew on its tree at all: a timing session on
the extracted layout read 63 ps on that pin with the constant and 383 ps without
it. The ECO now reads the extraction back through a SPEF file and lifts the
constant for the slew and load repair only, and the views do the same
before writing each corner's Liberty. ``make signoff`` also ran the own
checks only when the sign-off passed; it now runs them in either case.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r10, first layout
     - r10, final
   * - sign-off setup slack (SS)
     - +24.4 ps
     - +20.8 ps
   * - sign-off hold slack (FF)
     - +10.8 ps
     - +14.5 ps
   * - worst scan-enable slew at SS
     - 358 ps (limit 320)
     - within the limit
   * - placed cells
     - 87,018
     - 88,632 (1,783 hold buffers on extracted wires)
   * - flow timing, final
     - +17.2 / +15.0 ps
     - +22.0 / +16.1 ps

Placement and clock tree are the same in both (placement −96.3 ps with
ideal clocks, clock tree +8.5 / +15.0 ps). The global route left 54 gcell edges over the
adjusted capacity, all with free tracks. The router left 0 violations and
the antenna check 0.

Whole sign-off
--------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 740 s
   PASS  slack        45 of 45 items passed, 748 s
   PASS  drc          3 of 3 items passed, 1774 s
   PASS  clocks       16 of 16 items passed, 2432 s
   figures: bench_prb_cycles=128 bench_latency_cycles=18 synth_cells=71736
   die_area_um2=38276 core_area_um2=36591 cell_area_um2=12873
   wire_length_um=6.5555e+05 power_mw=66.498 period_ns=0.8138
   setup_slack_ns=0.020784 hold_slack_ns=0.014483
   SIGNOFF PASS pmud: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The run wrote ``runs/signoff.csv`` (``--record``). Other figures of the run:
utilization 60.3%, IR drop 1.62% on the worse rail, clock skew 19.8 ps, port
skew 9.6 ps, clock slew 15.1 ps, 163 crossings, coverage 99.3% of lines and
98.8% of branches, 93.3% of mutants caught. The own checks passed: 28 chains
shift exactly their length, no output is unknown after reset on either
netlist, and SLVT is 7.3% with a starting utilization of 52.97% at an aspect
of 1.3007.

Not covered
-----------

* DRC ran on 83 of the die's 414 windows. The other windows were not
  checked, and 51,860 markers in 16 rules that stock blocks break were not
  judged.
* The SRAMs are black boxes at their LEF pins for DRC and LVS. Their timing
  is from typical views only, and their power is the stated 3.0 and 1.5 mW.
* LVS traced metal and vias to the cells' pins. No device was extracted.
* The RTL-to-netlist check compared with ``scan_en`` at 0. 1,084 of 45,773
  compare points rest on 20,000 random cycles rather than a proof.
* Three mutants survive. A stuck write enable on buffer RAM 1 writes only
  the word being read in that cycle, which is rewritten by a whole PRB
  before it is read again. A lane clock gate held open changes only idle
  cycles, which the combiner ignores. A stuck sequence write lands only on
  shadow entries that the sequence run rewrites before the bank can be
  selected. No test at the ports can see any of them.
