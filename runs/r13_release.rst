r13 Release sign-off
====================

The release sign-off ran on commit 2dab768, the commit that holds r12's
recorded figures, on the build that r12 made from an empty folder:

::

   make signoff THREADS=8 SIGNOFF_ARGS="-j 10 --release"

Every layout stage and view was up to date and skipped, so the sign-off
judged exactly r12's layout. A release applies the release bars, fails on
any open item, compares the figures with ``runs/signoff.csv``, and plants the
three own-check faults that need the layout. The sign-off refuses to record
in a release run, which is why r12 recorded first.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        45 of 45 items passed, 637 s
   PASS  gatesim      24 of 24 items passed, 1198 s
   PASS  drc          3 of 3 items passed, 1834 s
   PASS  mutants      2 of 2 items passed, 1989 s
   PASS  faults       4 of 4 items passed, 531 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_prb_cycles=128 bench_latency_cycles=18 synth_cells=73606
   die_area_um2=38276 core_area_um2=36591 cell_area_um2=13115
   wire_length_um=6.4211e+05 power_mw=67.282 period_ns=0.8138
   setup_slack_ns=0.039625 hold_slack_ns=0.012551
   SIGNOFF PASS pmud: 31 passed; not applicable: frozen, antenna, levels

The four faults are the project's own checks, each seen to fail on a planted
fault with its message: a cut scan enable (scan shift), an undriven result
output (reset from X), an RVT clock buffer (targets) and a capture flop moved
out of its column (floorplan). The own checks then passed on the real
layout: 28 chains shift exactly their length, no output is unknown after
reset on either netlist, and every target is met. ``signoff/pending`` is
empty.

The figures equal r12's, since the layout is the same: setup +39.6 ps at
SS, hold +12.6 ps at FF, 90,406 placed cells, 61.0% utilization, SLVT 5.6%,
67.3 mW, 1.49% IR drop, clock skew 25.6 ps, port skew 8.0 ps, clock slew
16.0 ps, 0 router violations and 0 DRC markers outside the stock rules on
the sampled windows.

After the run
-------------

The stage table and the cloned-register list were written again from this
run's database (``make stage-table STAGE_RUN="release run r13"`` and ``make
cloned-registers``). Only their header lines changed. The reset testbench of the own
checks declared ``scan_out`` 24 bits wide against the 28-bit port. It was
widened after the run, and ``make check-reset-x`` passed again on this
layout. The widened declaration only connects the four missing bits, which
the check never reads.

Not covered
-----------

The release run covers what r12 covers and no more. DRC ran on 83 of 414
windows. The SRAMs are black boxes at their LEF pins, with typical timing
views only. LVS traced metal and vias only. 1,058 of 46,223 compare points of the
RTL-to-netlist check rest on random cycles, and four mutants survive (listed
in the r12 record). No top-level run has read the hand-off views.
