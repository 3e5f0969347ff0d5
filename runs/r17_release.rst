r17: release sign-off of 1.0.1 and 1.1 from an empty build
==========================================================

The release run built everything from an empty build folder on commit
9e3ddd1 (release 1.0, then the ECO on it) and ran both sign-offs with the
release bars, then the own checks on both layouts:

::

   make signoff THREADS=8 SIGNOFF_ARGS="-j 10 --release"

Synthesis through the 1.0 ECO stage took about four minutes, and the 1.0
routed DEF and synthesized netlist came out byte for byte equal to those of
r12 and r13 (same SHA-256). The ECO layout came out equal to r16's. The whole
target took 1 hour 59 minutes.

Release 1.0.1 (``pmud``)
------------------------

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  slack        45 of 45 items passed, 968 s
   PASS  gatesim      24 of 24 items passed, 1003 s
   PASS  drc          3 of 3 items passed, 1759 s
   PASS  mutants      2 of 2 items passed, 1910 s
   PASS  faults       5 of 5 items passed, 628 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_prb_cycles=128 bench_latency_cycles=18 synth_cells=73606
   cell_area_um2=13115 power_mw=67.282 setup_slack_ns=0.039625 hold_slack_ns=0.012551
   SIGNOFF PASS pmud: 31 passed; not applicable: frozen, antenna, levels

The figures equal r12's and r13's, as the layout is the same. The faults
check now plants five faults, ``deal_late`` among them (the deal ten cycles
late, caught by ``make check-assertions``). At a release the extra bench
does not count, so the mutants check judged the main bench alone: 28 of 30
in the all-modules draw and 18 of 20 in the control draw (93.3% and 90%),
with the four survivors of r13. The bound checks catch two of them in the
extra bench (run r15). The own checks passed: 28 chains shift exactly their
length, no output is unknown after reset, every target is met, and the bound
assertions pass with a record margin of 8 cycles at least.

Release 1.1 (``pmud-eco``)
--------------------------

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  frozen       7 of 7 items passed, 714 s
   PASS  gatesim      24 of 24 items passed, 930 s
   PASS  equiv        6 of 6 items passed, 1087 s
   PASS  drc          3 of 3 items passed, 2169 s
   PASS  mutants      2 of 2 items passed, 2212 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_prb_cycles=128 bench_latency_cycles=18 synth_cells=73237
   cell_area_um2=13168 power_mw=67.291 setup_slack_ns=0.029839 hold_slack_ns=0.012182
   SIGNOFF PASS pmud-eco: 31 passed; not applicable: antenna, levels, faults

The figures equal r16's: setup +29.8 ps at SS, hold +12.2 ps at FF, 430 cells
added, 15 removed, none moved or resized, 688 nets rerouted. The mutants
check judged the copy's main bench alone, as at 1.0 (93.3% and 90%).
``make eco-own-checks`` passed: 28 chains of up to 569 flops shift exactly
their length, no output is unknown after reset on either ECO netlist, every
target is met, the bound assertions pass on the copy (8 cycles of record
margin at least), and the floorplan check passes with the ECO's chain
allowance, its strip row counting the 50 ECO result cells.

After the run
-------------

``make signoff`` left the checkout as it was:

::

   $ git status --short
   $

So no target of the sign-off wrote into ``views/``, and the committed 1.0
and 1.1 views equal the ones that r17 built (``rebuilt`` 3 of 3 at each
level). The target tables of the release notes (Release 1.0 and Release
1.1) name this run, and their Release runs section gives its commit 9e3ddd1.
The commits after 9e3ddd1 change only documents and run records.

Not covered: as listed in r13, r16 and the release notes (Open items), DRC
ran on 83 of 414 windows, the SRAMs are black boxes with typical timing only,
LVS traces metal only, and some RTL-to-netlist points rest on random cycles.
