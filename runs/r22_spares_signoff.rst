r22: recorded sign-off of release 1.2 (spare cells)
===================================================

The spared layout of ``make spares`` (run r20), rebuilt in the main build
from the 1.1 layout of run r17, was signed off on its own with the figures
recorded, on commit 3d7d277. Later commits add only documents, the leakage
script and a CI step:

::

   signoff run signoff/pmud_spares.toml -D build=build/pmud -D eco=build/pmud_eco \
     -D spares=build/pmud_spares -j 10 --record

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 294 s
   PASS  frozen       9 of 9 items passed, 613 s
   PASS  slack        45 of 45 items passed, 786 s
   PASS  lvs          7 of 7 items passed, 846 s
   PASS  gatesim      24 of 24 items passed, 967 s
   PASS  power        4 of 4 items passed, 1209 s
   PASS  drc          3 of 3 items passed, 1623 s
   PASS  mutants      2 of 2 items passed, 1675 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       5 of 5 items passed, 473 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_prb_cycles=128 bench_latency_cycles=18 synth_cells=90821 cell_area_um2=13362
   power_mw=67.294 setup_slack_ns=0.029541 hold_slack_ns=0.010969
   SIGNOFF PASS pmud-spares: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r16, r17)
     - Release 1.2 (r22)
   * - setup at SS, sign-off
     - +29.8 ps
     - +29.5 ps (goal at least +26.8)
   * - hold at FF, sign-off
     - +12.2 ps
     - +11.0 ps (goal at least +9.2)
   * - cells added, removed, moved, resized
     - 430, 15, 0, 0 (against 1.0)
     - 1,632, 0, 0, 0 (against 1.1)
   * - nets rerouted
     - 688
     - 356 (204 spare tie nets among them)
   * - power
     - 67.291 mW
     - 67.294 mW

The equivalence check held the spared netlist equal to the routed 1.1
netlist. ``frozen`` kept ports, pins, pin order, outline, placement, clock
tree, logic and netlist, and its notes count what ``spare_*`` let through:
204 clock-tree and logic changes (the tied spare flops) and 1,632 netlist
changes (the spare cells). The hold figure moved because the west inputs are
timed from the register whose clock arrives nearest the mean, and the spares
shift that mean by about 0.01 ps, which picks another register (run r20).

The faults check planted the five spare faults: one spare moved by a site
(``rebuilt`` fails on the base digest), a spare flop on a real clock net
(scan shift), a name dropped from the spare list (floorplan), a group removed
and a group moved off its distance (spare map). ``make spares-own-checks``
passed on the same build before the run.

The mutants check counted the extra bench, as in any run without
``--release``. This is not a release run: 1.0 and 1.1 were not signed off
again on these commits, and no build started empty.
