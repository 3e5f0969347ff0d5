r34: release sign-off of 1.0.1 to 1.3 and 2.0 from an empty build
==================================================================

The release run built everything from an empty build folder on commit
c7521b5 (releases 1.3.1 and 2.0), in a fresh clone beside the working
checkout with its ``build`` a link to a new folder under ``/var/cache``, and
ran the five sign-offs with the release bars, each followed by the own checks
of its layout::

   make signoff THREADS=8 SIGNOFF_ARGS="-j 10 --release"

The target took 140 minutes (06:40 to 09:00 UTC) and ended with exit status
0. For part of that time CI ran beside it in another clone, and the working
checkout ran ``make prove-survivors`` and two ``--only`` sign-offs, so the
times are longer than an idle machine would give. ``git status`` in the
clone was clean afterwards. Later commits add only this record, the run
table and the README.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold (ps)
     - Own checks
   * - ``pmud`` (1.0.1)
     - SIGNOFF PASS, 31 passed
     - +39.6, +12.6
     - all passed
   * - ``pmud-eco`` (1.1.1)
     - SIGNOFF PASS, 32 passed
     - +29.8, +12.2
     - all passed
   * - ``pmud-spares`` (1.2)
     - SIGNOFF PASS, 32 passed
     - +29.5, +11.0
     - all passed
   * - ``pmud-metal`` (1.3 and 1.3.1)
     - SIGNOFF PASS, 32 passed
     - +29.5, +11.0
     - all passed
   * - ``pmud-compact`` (2.0)
     - SIGNOFF PASS, 31 passed (record compared, 17 of 17)
     - +22.0, +14.9
     - all passed

Each level passed its lock check against the locked limits, its record check
against the recorded rows (r12, r16, r22, r28 and r33), its ``rebuilt``
check and its fault check (5, 4, 5, 4 and 5 faults caught). The routed DEF
and netlist of 1.0 to 1.3 came out byte for byte equal to those of run r29
(the SHA-256 sums listed there), although the stage scripts changed in this
job (``flow/setup.tcl``, ``flow/place.tcl``, ``flow/floorplan.tcl``), and
``cmp`` found every committed view and base digest equal to the built one
for all five levels, the feed points of 2.0 included. The 2.0 layout is equal
to that of run r33:

.. code-block:: text

   7708f89c8c255e6ca31a9d5f5832f5f156a6c1cc0890665acc462321a867d7f2  pmud_compact/6_final.def
   a3118f546593df5154a297e99c9fb2f1b9a673d49403148423b249b5c0ca7e2c  pmud_compact/6_final.v

As at r29, the main bench alone counts for the mutants at a release, and the
control survivors on 1.3 and 2.0 are the ``rec_mode`` reset and the sequence
``n_cs`` write, both proved (``make prove-survivors``, ``make
prove-ncs-mutant-metal``). The limits carried over from earlier releases
still hold: DRC on a sample of windows, typical SRAM timing views, LVS of
metal only, and about 1,060 RTL compare points on random cycles.
