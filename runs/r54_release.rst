r54: release run of 2.2 and 3.0, and the earlier layouts rebuilt
================================================================

From a clean clone of commit bb5429a, with ``build`` on an empty folder, the
run built every level's layout and views with the prerequisites of ``make
signoff`` at 8 threads, compared what it built with the committed files, and
signed off the two new levels with the release bars. It started at 11:25 and
ended at 12:50 UTC, 85 minutes.

Builds and comparisons
----------------------

Every build ended without error (29 minutes). Each of these committed files
equalled the one just built, byte for byte: the LEF, both Liberty files and
the base digest of all eight levels (``views/``, ``views/eco/``,
``views/spares/``, ``views/metal/``, ``views/compact/``,
``views/compact_metal/``, ``views/compact_ports/``, ``views/power/``), the
feed points of 2.0 and 2.2 and the count of rerouted nets of 2.1. So the
flow's changes of this session (the grid definition moved into its own file,
the compact targets' variables, the shift constraints' comments) left the
layouts of 1.0.1 to 2.1 as released. The routed DEF and netlist of 2.2 and
3.0 equalled those of the working build that runs r52 and r53 signed off.

The sign-offs of 1.0.1 to 2.1 were not run again: their configurations and
layouts are unchanged since run r40 signed them off with the release bars.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Outcome
   * - ``signoff run signoff/pmud_compact_ports.toml --release -j 12``
     - **SIGNOFF PASS** pmud-compact-ports: 31 passed (record 17 of 17 within
       its tolerance of runs/signoff.csv); frozen, antenna and levels not
       applicable
   * - ``make ports-compact-own-checks``
     - all passed
   * - ``signoff run signoff/pmud_power.toml --release -j 12``
     - **SIGNOFF PASS** pmud-power: 31 passed (faults 5 of 5, record 17 of
       17); frozen, antenna and levels not applicable
   * - ``make power-own-checks``
     - all passed
   * - ``git status``
     - clean

The figures are those of runs r52 and r53 (2.2: power 83.5 mW, setup
+22.7 ps, hold +8.5 ps; 3.0: 58.95 mW, +5.8 ps, +14.7 ps), since the layouts
are the same bytes.
