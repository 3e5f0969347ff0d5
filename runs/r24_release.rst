r24: release sign-off of 1.1.1 and 1.2 from an empty build
==========================================================

The release run built everything from an empty build folder on commit
acb3b07, in a fresh clone beside the working checkout, and ran the three
sign-offs with the release bars, each followed by the own checks of its
layout:

::

   make signoff THREADS=8 SIGNOFF_ARGS="-j 10 --release"

The whole target took 188 minutes (15:03 to 18:11 UTC). The stages that
build the layouts took a few minutes; the rest is the three sign-offs of
about 58, 52 and 48 minutes and the own checks. Later commits add only this
record, the run table and the README.

The built layouts came out byte for byte equal to those of r17 (1.0 and 1.1)
and r20 (1.2), by SHA-256 of each routed DEF and netlist and of the 1.0
synthesized netlist. The spare map differs only in the DEF path that it
names. The lock check compared the locked limits and passed on all three
levels.

Release 1.0.1 (``pmud``)
------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  size         2 of 2 items passed, 84 s
   PASS  design       14 of 14 items passed, 86 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 106 s
   PASS  structure    7 of 7 items passed, 113 s
   PASS  coverage     3 of 3 items passed, 167 s
   PASS  crossings    7 of 7 items passed, 329 s
   PASS  equiv        6 of 6 items passed, 370 s
   PASS  placement    4 of 4 items passed, 571 s
   PASS  grid         7 of 7 items passed, 768 s
   PASS  gatesim      24 of 24 items passed, 772 s
   PASS  lvs          7 of 7 items passed, 869 s
   PASS  electrical   13 of 13 items passed, 1075 s
   PASS  parasitics   3 of 3 items passed, 1082 s
   PASS  slack        45 of 45 items passed, 1088 s
   PASS  corners      11 of 11 items passed, 1089 s
   PASS  macros       11 of 11 items passed, 1184 s
   PASS  power        4 of 4 items passed, 1192 s
   PASS  routing      6 of 6 items passed, 1557 s
   PASS  ir           2 of 2 items passed, 1737 s
   PASS  drc          3 of 3 items passed, 1933 s
   PASS  mutants      2 of 2 items passed, 1997 s
   PASS  rtl          7 of 7 items passed, 2180 s
   PASS  exceptions   3 of 3 items passed, 3031 s
   PASS  clocks       16 of 16 items passed, 3031 s
   PASS  constrained  19 of 19 items passed, 3031 s
   PASS  sdc          21 of 21 items passed, 3032 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 428 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_prb_cycles=128 bench_latency_cycles=18 synth_cells=73606 die_area_um2=38276 core_area_um2=36591 cell_area_um2=13115 wire_length_um=6.4211e+05 power_mw=67.282 period_ns=0.8138 setup_slack_ns=0.039625 hold_slack_ns=0.012551 timed_endpoints=61490 exceptions=15 excepted_endpoints=672 max_delays_ns=13.314
   SIGNOFF PASS pmud: 31 passed; not applicable: frozen, antenna, levels

Release 1.1.1 (``pmud-eco``)
----------------------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 138 s
   PASS  bench        16 of 16 items passed, 149 s
   PASS  structure    7 of 7 items passed, 162 s
   PASS  design       14 of 14 items passed, 227 s
   PASS  coverage     3 of 3 items passed, 512 s
   PASS  placement    4 of 4 items passed, 516 s
   PASS  frozen       7 of 7 items passed, 575 s
   PASS  grid         7 of 7 items passed, 587 s
   PASS  crossings    7 of 7 items passed, 610 s
   PASS  lvs          7 of 7 items passed, 850 s
   PASS  parasitics   3 of 3 items passed, 861 s
   PASS  electrical   13 of 13 items passed, 862 s
   PASS  slack        45 of 45 items passed, 870 s
   PASS  corners      11 of 11 items passed, 873 s
   PASS  equiv        6 of 6 items passed, 918 s
   PASS  macros       11 of 11 items passed, 937 s
   PASS  gatesim      24 of 24 items passed, 965 s
   PASS  routing      6 of 6 items passed, 1343 s
   PASS  power        4 of 4 items passed, 1464 s
   PASS  ir           2 of 2 items passed, 1794 s
   PASS  drc          3 of 3 items passed, 1851 s
   PASS  mutants      2 of 2 items passed, 1908 s
   PASS  rtl          7 of 7 items passed, 1989 s
   PASS  exceptions   3 of 3 items passed, 2564 s
   PASS  constrained  19 of 19 items passed, 2565 s
   PASS  clocks       16 of 16 items passed, 2565 s
   PASS  sdc          21 of 21 items passed, 2566 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       4 of 4 items passed, 566 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_prb_cycles=128 bench_latency_cycles=18 synth_cells=73237 die_area_um2=38276 core_area_um2=36591 cell_area_um2=13168 wire_length_um=6.4819e+05 power_mw=67.291 period_ns=0.8138 setup_slack_ns=0.029839 hold_slack_ns=0.012182 timed_endpoints=61730 exceptions=15 excepted_endpoints=672 max_delays_ns=13.314
   SIGNOFF PASS pmud-eco: 32 passed; not applicable: antenna, levels

Release 1.2 (``pmud-spares``)
-----------------------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 120 s
   PASS  bench        16 of 16 items passed, 129 s
   PASS  structure    7 of 7 items passed, 133 s
   PASS  design       14 of 14 items passed, 209 s
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  placement    4 of 4 items passed, 365 s
   PASS  crossings    7 of 7 items passed, 416 s
   PASS  grid         7 of 7 items passed, 480 s
   PASS  coverage     3 of 3 items passed, 500 s
   PASS  frozen       9 of 9 items passed, 596 s
   PASS  parasitics   3 of 3 items passed, 708 s
   PASS  electrical   13 of 13 items passed, 710 s
   PASS  slack        45 of 45 items passed, 724 s
   PASS  corners      11 of 11 items passed, 731 s
   PASS  macros       11 of 11 items passed, 741 s
   PASS  lvs          7 of 7 items passed, 852 s
   PASS  gatesim      24 of 24 items passed, 936 s
   PASS  power        4 of 4 items passed, 1305 s
   PASS  routing      6 of 6 items passed, 1566 s
   PASS  ir           2 of 2 items passed, 1769 s
   PASS  rtl          7 of 7 items passed, 1830 s
   PASS  drc          3 of 3 items passed, 1855 s
   PASS  mutants      2 of 2 items passed, 1901 s
   PASS  exceptions   3 of 3 items passed, 2365 s
   PASS  constrained  19 of 19 items passed, 2365 s
   PASS  clocks       16 of 16 items passed, 2365 s
   PASS  sdc          21 of 21 items passed, 2366 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       5 of 5 items passed, 530 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_prb_cycles=128 bench_latency_cycles=18 synth_cells=90821 die_area_um2=38276 core_area_um2=36591 cell_area_um2=13362 wire_length_um=6.4944e+05 power_mw=67.294 period_ns=0.8138 setup_slack_ns=0.029541 hold_slack_ns=0.010969 timed_endpoints=61730 exceptions=15 excepted_endpoints=672 max_delays_ns=13.314
   SIGNOFF PASS pmud-spares: 32 passed; not applicable: antenna, levels

The figures equal the recorded ones of r12 (1.0), r16 (1.1) and r22 (1.2),
and the record check passed on each level. ``pmud-eco`` now plants its four
faults (run r21), so it reports 32 checks passed where r17 reported 31. At a
release the extra bench does not count, and the mutants check judged the
main bench alone on each level: 28 of 30 in the all-modules draw and 18 of
20 in the control draw (93.3% and 90%). The survivors are those of r17: the
buffer RAM's write enable stuck at 1, the lane clock gate's enable stuck at
1, the clear of ``job_floor`` in ``pmud_context`` held at 0, and the sequence ``n_cs`` write (argued
equivalent in run r19, with its proof's assumption).

Own checks
----------

All three passed in the same run (``own-checks``, ``eco-own-checks``,
``spares-own-checks``):

* 28 chains shift exactly their length (169 to 554 flops on 1.0, 169 to 569
  on 1.1 and 1.2); on 1.2, 204 spare flops in no chain, each tied low, as
  the spare list plans.
* No output is unknown after reset, and every target is met, on each layout.
* The bound assertions pass with a record margin of 110 cycles at least, on
  the tracked design and on the 1.1 copy.
* The floorplan check passes on 1.1 and 1.2, the region groups row included.
* The spare-map check passes: 102 complete groups, 1,632 cells, every input
  tied, every other output open, clear of macros, halos and blockages, the
  worst site 14.74 µm from a spare cell against the 15 µm bound.

After the run
-------------

``git status --short`` in the clone printed nothing, so no target of the
sign-off wrote into the checkout.

Not covered by this run, as for r17: DRC on 83 of the die's 414 windows, the
SRAMs' typical-only timing views, LVS of metal and vias only, and the open
bank-alternation case of the review table (Release 1.1.1, R3). The harness
is not part of ``make signoff``; runs r18 and r23 read the views of all
three releases.
