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

The stage table compared each stage's whole path, with clock-to-Q and the
5% derate, against the specification's 580 ps, which counts neither, so 26
stages read as over budget on a layout with +30.8 ps of worst slack. It now
gives the data path after clock-to-Q without derate, the basis of the
budget, and leaves the ports and crossings to their slack. It was written
again from a copy of this run's ``6_final.odb`` and ``6_final.spef`` in a
build folder of its own, running ``flow/stage_paths.tcl`` in the layout tool
with the variables that ``make stage-table`` passes, then
``scripts/stage_table.py``. The path list came out identical to this run's.
Four stages remain over 580 ps, all within the 40 ps kept for routing:

.. code-block:: text

   clk   t+2      294    598.8 over by 18.8        38.3
   clk   t+3      334    583.0 over by 3.0         66.5
   clk   t+6      302    592.3 over by 12.3        57.6
   clk   t+10    1122    599.6 over by 19.6        44.2

A derate-free session gave 598.754 ps for the t+2 path, the same as its timed
628.692 ps divided by 1.05. ``make stage-table-cases`` feeds the script a
line of 8 fields, a slack that is no number and a path that arrives before it
starts, and each is refused (``8 fields, 10 expected``, ``could not convert
string to float``, ``launch, start and arrival out of order``). With the
whole release path list added to the cases the target fails, as it should.

The sign-off's clk slack includes the paths into and out of the SRAM macros,
which rest on typical views. ``make macro-free-slack`` on the same copy gives
the worst slack with those paths in path groups of their own:

.. code-block:: text

   slow setup: +32.0 ps on paths that touch no macro, +134.6 ps on macro paths
   fast hold: +11.3 ps on paths that touch no macro, +15.6 ps on macro paths

Both worst paths touch no macro: setup ends at ``u_capture.cap_data[25]`` and
hold at ``u_capture.cap_data[321]``, from their ports. The setup figure is
1.2 ps above the stage table's, because the port budgets refer to the
register nearest the mean clock arrival of the corners in the session, and
this session has one. The query failed, as it should, on a build with no
SPEF and on a corner other than slow or fast.

Not covered
-----------

The release run covers what r12 covers and no more. DRC ran on 83 of 414
windows. The SRAMs are black boxes at their LEF pins, with typical timing
views only. LVS traced metal and vias only. 1,058 of 46,223 compare points of the
RTL-to-netlist check rest on random cycles, and four mutants survive (listed
in the r12 record). No top-level run has read the hand-off views.
