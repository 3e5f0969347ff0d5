r60: release run of 2.2 and 3.0, and the earlier layouts rebuilt
================================================================

From a clean clone of commit 1d7aa45, with ``build`` on an empty folder, the
run built every level's layout and views with the prerequisites of ``make
signoff`` (two makes side by side at 8 threads each), wrote the committed
views again with each level's ``update-views`` target, and signed off the two
levels that integration takes with the release bars. It started at 15:33 and
ended at 17:02 UTC, 88 minutes.

Builds and comparisons
----------------------

Every build ended without error (17 minutes). After the eight
``update-views`` targets ``git status`` was clean: the LEF, both Liberty files
and the base digest of all eight levels (``views/``, ``views/eco/``,
``views/spares/``, ``views/metal/``, ``views/compact/``,
``views/compact_metal/``, ``views/compact_ports/``, ``views/power/``), the
feed points of 2.0 and 2.2 and the count of rerouted nets of 2.1 each
equalled the one just built, byte for byte. The working build of runs r58
and r59 was not at hand, so its routed DEF and netlist were not compared; the
base digests and views that those runs committed were, and the sign-off
figures below equal theirs.

The sign-offs of 1.0.1 to 2.1 were not run again: their configurations and
layouts are unchanged since run r40 signed them off with the release bars.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Outcome
   * - ``signoff run signoff/pmud_compact_ports.toml -D build=build/pmud
       -D cports=build/pmud_compact_ports --release -j 12``
     - **SIGNOFF PASS** pmud-compact-ports: 31 passed (faults 5 of 5, record
       17 of 17 within its tolerance of runs/signoff.csv); frozen, antenna
       and levels not applicable; 27 minutes
   * - ``make ports-compact-own-checks``
     - all passed
   * - ``signoff run signoff/pmud_power.toml -D power=build/pmud_power
       -D layout=build/pmud_power --release -j 12``
     - **SIGNOFF PASS** pmud-power: 31 passed (faults 5 of 5, record 17 of
       17); frozen, antenna and levels not applicable; 29 minutes
   * - ``make power-own-checks``
     - all passed
   * - ``git status``
     - clean

Figures of the two sign-offs:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2 (``pmud-compact-ports``)
     - 3.0 (``pmud-power``)
   * - setup at SS, hold at FF
     - +20.2 ps, +14.5 ps
     - +13.5 ps, +12.3 ps
   * - power over the second slot's burst
     - 83.42 mW
     - 58.79 mW
   * - synthesized cells, cell area
     - 75,753, 13,367 µm²
     - 73,350, 13,276 µm²
   * - wire length
     - 607,400 µm
     - 641,320 µm
   * - timed endpoints, exceptions (endpoints)
     - 61,750, 15 (672)
     - 61,864, 15 (672)

These equal the figures of runs r58 and r59.
