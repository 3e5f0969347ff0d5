r40: release sign-off of 1.0.1 to 1.3.1, 2.0 and 2.1 from an empty build
=========================================================================

The release run built everything from an empty build folder on commit
9cdc23c (releases 2.1 and, with no layout change, 2.0.1), in a fresh clone
beside the working checkout with its ``build`` a link to a new folder under
``/var/cache``, and ran the six sign-offs with the release bars, each
followed by the own checks of its layout::

   make signoff THREADS=8 SIGNOFF_ARGS="-j 10 --release"

The target took 194 minutes (16:35 to 19:50 UTC) and ended with exit status
0. For part of that time a CI run and two runs of the local CI script went
beside it, so the times are longer than an idle machine would give.
``git status`` in the clone was clean afterwards.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold (ps)
     - Faults caught
     - Own checks
   * - ``pmud`` (1.0.1)
     - SIGNOFF PASS, 31 passed
     - +39.6, +12.6
     - 5 of 5
     - all passed
   * - ``pmud-eco`` (1.1.1)
     - SIGNOFF PASS, 32 passed
     - +29.8, +12.2
     - 4 of 4
     - all passed
   * - ``pmud-spares`` (1.2)
     - SIGNOFF PASS, 32 passed
     - +29.5, +11.0
     - 5 of 5
     - all passed
   * - ``pmud-metal`` (1.3 and 1.3.1)
     - SIGNOFF PASS, 32 passed
     - +29.5, +11.0
     - 4 of 4
     - all passed
   * - ``pmud-compact`` (2.0 and 2.0.1)
     - SIGNOFF PASS, 31 passed
     - +22.0, +14.9
     - 5 of 5
     - all passed
   * - ``pmud-compact-metal`` (2.1)
     - SIGNOFF PASS, 32 passed
     - +19.9, +14.9
     - 3 of 3
     - all passed

Each level passed its lock check, its record check against the recorded rows
(every figure present in ``runs/signoff.csv``) and its ``rebuilt`` check, so
every committed view, base digest, feed-point file and rerouted-net count
equals the one just built. The routed DEF and netlist of every level came out
byte for byte equal to those of the working build (MD5 compared): 1.0 to 1.3
equal to run r29's, 2.0 to r33's and 2.1 to r38's, although
``scripts/metal_route.py`` and the metal stage scripts changed for 2.1. The
2.1 own checks include the mask comparison with 2.0 (no base layer differs,
8 metal and via layers do) and the spare map with its 7 used cells.

The limits carried over from earlier releases still hold: DRC on a sample of
windows, typical SRAM timing views, LVS of metal only, and about 1,060 RTL
compare points on random cycles. The main bench alone counts for the mutants
at a release.
