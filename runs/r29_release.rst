r29: release sign-off of 1.0.1, 1.1.1, 1.2 and 1.3 from an empty build
=======================================================================

The release run built everything from an empty build folder on commit
97b7976, in a fresh clone beside the working checkout (its ``build`` a link
to a new folder under ``/var/cache``), and ran the four sign-offs with the
release bars, each followed by the own checks of its layout:

::

   make signoff THREADS=8 SIGNOFF_ARGS="-j 10 --release"

The whole target took 116 minutes (02:17 to 04:13 UTC) and ended with exit
status 0. The stages that build the four layouts took a few minutes in all,
by their logs (the longest, the edited netlist's equivalence, 90 s; routing
of 1.0, 35 s). The four sign-offs took 19 to 21 minutes each, by the time of
their last check (1150, 1166, 1211 and 1280 s). Later commits add only this
record, the run table and the README.

The lock check compared the locked limits and passed on all four levels,
and the record check compared every figure with the recorded rows of r12
(1.0), r16 (1.1), r22 (1.2) and r28 (1.3) and passed on each. The
``rebuilt`` check held each level's base digest and views equal to the
committed ones, and ``cmp`` of the four built ``views`` folders against
``views/``, ``views/eco/``, ``views/spares/`` and ``views/metal/`` found
every file equal (base digest, LEF, Liberty at SS and FF). The routed DEF
and netlist of each level had these SHA-256 sums, for later runs to compare:

.. code-block:: text

   837bc15e819a7dbfe07ee1b973de56ddd4b94871825761f39176c31545b6f9d2  pmud/6_final.def
   addb54f2e7c970741588b77ca96f6b507a8b31e77ec1d47c6a5b098c0802a623  pmud/6_final.v
   e4cb63bfd2d966d624e7570e9aa3fc2c387334a212342ca2b7db1abeee00e592  pmud_eco/6_final.def
   1141cb7100222f88d8f5c689789f5fd6471c248a6205887d77c4b1db4a3cdb46  pmud_eco/6_final.v
   629589973a39b07825e02ea37488c30d874fde2f61c6a1a22b727a2823fab86f  pmud_spares/6_final.def
   620786e37a9f2690177a784c4707e7079aeab01385bcb837d9de79c2b369ceab  pmud_spares/6_final.v
   b3f98d7655a88affbd11ed828477f5985e9f07c8ebec4270c5405846a14695fc  pmud_metal/6_final.def
   e1a595572d6c23f4897f22f6806671ad464eeb9b63aa29e0d15518d1772a4dad  pmud_metal/6_final.v

The earlier builds (r17, r20, r24, r28) were no longer on the machine, so
the layouts were not compared with them byte for byte; the base digests and
views are the comparison.

Release 1.0.1 (``pmud``)
------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  placement    4 of 4 items passed, 54 s
   PASS  bench        16 of 16 items passed, 57 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  macros       11 of 11 items passed, 309 s
   PASS  gatesim      24 of 24 items passed, 330 s
   PASS  crossings    7 of 7 items passed, 348 s
   PASS  lvs          7 of 7 items passed, 378 s
   PASS  parasitics   3 of 3 items passed, 466 s
   PASS  electrical   13 of 13 items passed, 466 s
   PASS  slack        45 of 45 items passed, 470 s
   PASS  corners      11 of 11 items passed, 471 s
   PASS  power        4 of 4 items passed, 494 s
   PASS  ir           2 of 2 items passed, 684 s
   PASS  routing      6 of 6 items passed, 765 s
   PASS  rtl          7 of 7 items passed, 845 s
   PASS  drc          3 of 3 items passed, 846 s
   PASS  mutants      2 of 2 items passed, 926 s
   PASS  constrained  19 of 19 items passed, 1150 s
   PASS  exceptions   3 of 3 items passed, 1150 s
   PASS  clocks       16 of 16 items passed, 1150 s
   PASS  sdc          21 of 21 items passed, 1150 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 198 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_prb_cycles=128 bench_latency_cycles=18 synth_cells=73606 die_area_um2=38276 core_area_um2=36591 cell_area_um2=13115 wire_length_um=6.4211e+05 power_mw=67.282 period_ns=0.8138 setup_slack_ns=0.039625 hold_slack_ns=0.012551 timed_endpoints=61490 exceptions=15 excepted_endpoints=672 max_delays_ns=13.314
   SIGNOFF PASS pmud: 31 passed; not applicable: frozen, antenna, levels

Release 1.1.1 (``pmud-eco``)
----------------------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  bench        16 of 16 items passed, 83 s
   PASS  design       14 of 14 items passed, 174 s
   PASS  placement    4 of 4 items passed, 226 s
   PASS  grid         7 of 7 items passed, 250 s
   PASS  frozen       7 of 7 items passed, 277 s
   PASS  coverage     3 of 3 items passed, 312 s
   PASS  crossings    7 of 7 items passed, 314 s
   PASS  equiv        6 of 6 items passed, 411 s
   PASS  macros       11 of 11 items passed, 420 s
   PASS  parasitics   3 of 3 items passed, 427 s
   PASS  electrical   13 of 13 items passed, 428 s
   PASS  lvs          7 of 7 items passed, 433 s
   PASS  slack        45 of 45 items passed, 433 s
   PASS  corners      11 of 11 items passed, 434 s
   PASS  power        4 of 4 items passed, 595 s
   PASS  gatesim      24 of 24 items passed, 595 s
   PASS  routing      6 of 6 items passed, 679 s
   PASS  ir           2 of 2 items passed, 778 s
   PASS  drc          3 of 3 items passed, 909 s
   PASS  mutants      2 of 2 items passed, 956 s
   PASS  rtl          7 of 7 items passed, 1051 s
   PASS  constrained  19 of 19 items passed, 1165 s
   PASS  exceptions   3 of 3 items passed, 1165 s
   PASS  clocks       16 of 16 items passed, 1165 s
   PASS  sdc          21 of 21 items passed, 1166 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       4 of 4 items passed, 196 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_prb_cycles=128 bench_latency_cycles=18 synth_cells=73237 die_area_um2=38276 core_area_um2=36591 cell_area_um2=13168 wire_length_um=6.4819e+05 power_mw=67.291 period_ns=0.8138 setup_slack_ns=0.029839 hold_slack_ns=0.012182 timed_endpoints=61730 exceptions=15 excepted_endpoints=672 max_delays_ns=13.314
   SIGNOFF PASS pmud-eco: 32 passed; not applicable: antenna, levels

Release 1.2 (``pmud-spares``)
-----------------------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  size         2 of 2 items passed, 93 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  bench        16 of 16 items passed, 101 s
   PASS  design       14 of 14 items passed, 143 s
   PASS  equiv        6 of 6 items passed, 157 s
   PASS  placement    4 of 4 items passed, 280 s
   PASS  grid         7 of 7 items passed, 304 s
   PASS  crossings    7 of 7 items passed, 352 s
   PASS  coverage     3 of 3 items passed, 361 s
   PASS  frozen       9 of 9 items passed, 367 s
   PASS  macros       11 of 11 items passed, 371 s
   PASS  parasitics   3 of 3 items passed, 398 s
   PASS  electrical   13 of 13 items passed, 399 s
   PASS  slack        45 of 45 items passed, 402 s
   PASS  corners      11 of 11 items passed, 404 s
   PASS  lvs          7 of 7 items passed, 528 s
   PASS  gatesim      24 of 24 items passed, 644 s
   PASS  power        4 of 4 items passed, 696 s
   PASS  routing      6 of 6 items passed, 768 s
   PASS  ir           2 of 2 items passed, 956 s
   PASS  drc          3 of 3 items passed, 999 s
   PASS  mutants      2 of 2 items passed, 1015 s
   PASS  rtl          7 of 7 items passed, 1054 s
   PASS  exceptions   3 of 3 items passed, 1210 s
   PASS  constrained  19 of 19 items passed, 1210 s
   PASS  clocks       16 of 16 items passed, 1211 s
   PASS  sdc          21 of 21 items passed, 1211 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       5 of 5 items passed, 208 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_prb_cycles=128 bench_latency_cycles=18 synth_cells=90821 die_area_um2=38276 core_area_um2=36591 cell_area_um2=13362 wire_length_um=6.4944e+05 power_mw=67.294 period_ns=0.8138 setup_slack_ns=0.029541 hold_slack_ns=0.010969 timed_endpoints=61730 exceptions=15 excepted_endpoints=672 max_delays_ns=13.314
   SIGNOFF PASS pmud-spares: 32 passed; not applicable: antenna, levels

Release 1.3 (``pmud-metal``)
----------------------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  bench        16 of 16 items passed, 109 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  grid         7 of 7 items passed, 336 s
   PASS  placement    4 of 4 items passed, 338 s
   PASS  frozen       18 of 18 items passed, 351 s
   PASS  crossings    7 of 7 items passed, 362 s
   PASS  coverage     3 of 3 items passed, 388 s
   PASS  parasitics   3 of 3 items passed, 416 s
   PASS  electrical   13 of 13 items passed, 416 s
   PASS  macros       11 of 11 items passed, 420 s
   PASS  slack        45 of 45 items passed, 421 s
   PASS  corners      11 of 11 items passed, 433 s
   PASS  lvs          7 of 7 items passed, 533 s
   PASS  equiv        6 of 6 items passed, 552 s
   PASS  power        4 of 4 items passed, 758 s
   PASS  routing      6 of 6 items passed, 780 s
   PASS  gatesim      24 of 24 items passed, 787 s
   PASS  ir           2 of 2 items passed, 953 s
   PASS  drc          3 of 3 items passed, 1077 s
   PASS  mutants      2 of 2 items passed, 1140 s
   PASS  clocks       16 of 16 items passed, 1237 s
   PASS  constrained  19 of 19 items passed, 1237 s
   PASS  exceptions   3 of 3 items passed, 1237 s
   PASS  sdc          21 of 21 items passed, 1238 s
   PASS  rtl          7 of 7 items passed, 1280 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       4 of 4 items passed, 181 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_prb_cycles=128 bench_latency_cycles=18 synth_cells=73402 die_area_um2=38276 core_area_um2=36591 cell_area_um2=13362 wire_length_um=6.4951e+05 power_mw=67.296 period_ns=0.8138 setup_slack_ns=0.029541 hold_slack_ns=0.010969 timed_endpoints=61734 exceptions=15 excepted_endpoints=672 max_delays_ns=13.314
   SIGNOFF PASS pmud-metal: 32 passed; not applicable: antenna, levels

Mutants
-------

At a release the extra bench does not count, and the mutants check judged
the main bench alone. Every level passed it. The survivors it named:

* all levels: the buffer RAM's write enable stuck at 1 (all-modules draw);
* 1.0 and 1.2: the lane clock gate's enable stuck at 1 (all-modules draw;
  on 1.1 that mutant was set aside by rule and redrawn, and on 1.3 it was not
  named);
* 1.1 and 1.2: the clear of ``job_floor`` in ``pmud_context`` held at 0
  (control draw; on 1.3 it was set aside by rule and redrawn);
* 1.3: the reset of ``rec_mode`` in ``pmud_context`` held off (control
  draw), and the sequence ``n_cs`` write stuck at 1, which ``make
  prove-ncs-mutant-metal`` proves equivalent on the 1.3 control (r26).

The ``rec_mode`` survivor was read in the RTL, not proved: each record's
mode is loaded in the same cycle as its ``rec_valid`` bit is set, and
``rec_valid`` keeps its reset; the decision copies the valid bits with the
records and carries the mode down its pipeline beside them, and the mode
only shapes the HARQ and SR bits of the word that the last stage forms.
Whether that word leaves the block only with a valid stage was read for the
result path, not for every use. If it holds, a mode that missed its reset
is never seen in a word. This is an argument, not a
proof, and the survivor stays listed.

Own checks
----------

All four passed in the same run (``own-checks``, ``eco-own-checks``,
``spares-own-checks``, ``metal-own-checks``):

* 28 chains shift exactly their length (169 to 554 flops on 1.0, 169 to 569
  on 1.1 and 1.2, 169 to 570 on 1.3, where the used spare flop
  ``spare_g067_flop0`` sits in chain 21 between two flops of the leaf of
  ``active_bank``).
* No output is unknown after reset, and every target is met, on each layout.
* The bound assertions pass, the smallest record margin 8 cycles (the
  ``walk`` run) on 1.3.
* The floorplan check passes on 1.1, 1.2 and 1.3, with the used list on 1.3.
* The spare-map check passes on 1.2 and, with the used list, on 1.3 (11 used
  spares of 2 groups).
* The mask comparison of 1.2 and 1.3 found 8 metal and via layers changed
  (M2, V1, V2, M3, V3, M4, V4, M5) and no base layer of the 15.

After the run
-------------

``git status --short`` in the clone printed nothing, so no target of the
sign-off wrote into the checkout.

Not covered by this run, as for r24: DRC on 83 of the die's 414 windows, the
SRAMs' typical-only timing views, LVS of metal and vias only, and 1,063 of
46,406 compare points of the 1.3 RTL-to-netlist check resting on random
cycles. The harness is not part of ``make signoff``; runs r18, r23 and r28
read the views of all four releases.
