r12 Whole sign-off from an empty build, recorded
================================================

The layout of r11 was built again from an empty build folder on commit
42bfdd0 and signed off with its figures recorded:

::

   make signoff THREADS=8 SIGNOFF_ARGS="-j 10 --record"

Synthesis to the hand-off views took about seven minutes, and the sign-off
about 40 minutes more. The routed DEF, the netlist and the LEF and Liberty
views came out byte for byte the same as the build that r11 signed off, so
r11's stage table, cloned-register list and pictures stand for this layout.
The bench and gate simulation ran with the new SRAM models for the first
time on a whole sign-off.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 106 s
   PASS  gatesim      24 of 24 items passed, 1430 s
   PASS  slack        45 of 45 items passed, 699 s
   PASS  drc          3 of 3 items passed, 1718 s
   PASS  faults       1 of 1 items passed, 17 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_prb_cycles=128 bench_latency_cycles=18 synth_cells=73606
   die_area_um2=38276 core_area_um2=36591 cell_area_um2=13115
   wire_length_um=6.4211e+05 power_mw=67.282 period_ns=0.8138
   setup_slack_ns=0.039625 hold_slack_ns=0.012551
   SIGNOFF PASS pmud: 30 passed; not applicable: frozen, antenna, levels, record

The own checks passed: 28 chains of 169 to 554 flops shift exactly their
length, no output is unknown after reset on either netlist, and the targets
are met (SLVT 5.6%, every flop and clock buffer LVT, the frozen core).

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (recorded)
     - r12 (recorded)
   * - setup slack (SS) / hold slack (FF)
     - +20.8 / +14.5 ps
     - +39.6 / +12.6 ps
   * - synthesized / placed cells
     - 71,736 / 88,632
     - 73,606 / 90,406
   * - wire length
     - 655,548 µm
     - 642,111 µm
   * - power, IR drop
     - 66.5 mW, 1.62%
     - 67.3 mW, 1.49%
   * - utilization after the ECO
     - 60.3%
     - 61.0%
   * - clock skew, port skew, clock slew
     - 19.8, 9.6, 15.1 ps
     - 25.6, 8.0, 16.0 ps
   * - coverage, lines and branches
     - 99.3%, 98.8%
     - 99.3%, 98.8%
   * - mutants caught, all and control
     - 93.3%
     - 93.3%, 90.0%

Power rose from r11's 67.27 mW to 67.28 mW with the new SRAM models, whose
unknown word on disabled cycles changes the workload's activity.

Not covered
-----------

* DRC ran on 83 of the die's 414 windows, and 51,348 markers in 15 rules
  that stock blocks break were not judged.
* The SRAMs are black boxes at their LEF pins for DRC and LVS, with typical
  timing views only and the stated macro power.
* LVS traced metal and vias to the cells' pins; no device was extracted.
* 1,058 of 46,223 compare points of the RTL-to-netlist check rest on 20,000
  random cycles rather than a proof.
* Four mutants survive: buffer RAM 1's write enable stuck at 1, the lane clock
  gate's enable stuck at 1, the sequence n_cs write stuck at 1 (the reasons
  are in the r10 record and hold with the new SRAM models), and in the control
  draw ``job_floor[e] <= '0`` stuck at 0 in the context's reset branch, which
  is the same statement and changes nothing.
* The three own-check faults that need the layout are planted only by a
  release run; this run planted the floorplan one.
