r66: release run of 2.3 and 3.1, and the earlier layouts rebuilt
================================================================

From a clean clone of commit ad8a4c5, with ``build`` on an empty folder, the
run built every level's layout and views with the prerequisites of ``make
signoff`` (``make -j2 -k`` at 8 threads), wrote the committed views again
with each level's ``update-views`` target, and signed off the two levels
that integration takes with the release bars. It started at 19:53 and ended
at 20:58 UTC, 64 minutes.

Builds and comparisons
----------------------

Every build ended without error (17.5 minutes). After the ten
``update-views`` targets ``git status`` was clean: the LEF, both Liberty files
and the base digest of all ten levels, the feed points of 2.0, 2.2 and 2.3
and the count of rerouted nets of 2.1 each equalled the one just built, byte
for byte. The routed DEF, the layout netlist and the synthesized netlist of
2.3 and 3.1 equalled those of the working build of runs r63 and r64; their
GDS files have the same records and differ only in the time stamps of the
library and structure headers.

The sign-offs of 1.0.1 to 2.2 and 3.0 were not run again: their
configurations and layouts are unchanged since runs r40 and r60 signed them
off with the release bars.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Outcome
   * - ``signoff run signoff/pmud_compact_resets.toml -D build=build/pmud
       -D cresets=build/pmud_compact_resets --release -j 12``
     - **SIGNOFF PASS** pmud-compact-resets: 31 passed (faults 5 of 5,
       record 17 of 17 within its tolerance of runs/signoff.csv); frozen,
       antenna and levels not applicable; 19 minutes
   * - ``make resets-compact-own-checks``
     - all passed
   * - ``signoff run signoff/pmud_power_resets.toml -D power=build/pmud_power_resets
       -D layout=build/pmud_power_resets --release -j 12``
     - **SIGNOFF PASS** pmud-power-resets: 31 passed (faults 5 of 5, record
       17 of 17); frozen, antenna and levels not applicable; 20 minutes
   * - ``make power-resets-own-checks``
     - all passed, the gating check among them
   * - ``git status``
     - clean

Figures of the two sign-offs:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.3 (``pmud-compact-resets``)
     - 3.1 (``pmud-power-resets``)
   * - setup at SS, hold at FF
     - +7.2 ps, +14.7 ps
     - +12.9 ps, +14.5 ps
   * - power over the second slot's burst
     - 83.195 mW
     - 59.273 mW
   * - synthesized cells, cell area
     - 75,575, 13,230 µm²
     - 73,274, 13,417 µm²
   * - wire length
     - 610,317 µm
     - 651,449 µm
   * - timed endpoints, exceptions (endpoints)
     - 61,750, 15 (672)
     - 61,864, 15 (672)

These equal the figures of runs r63 and r64.
