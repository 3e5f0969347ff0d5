r72: release run of 2.4 and 3.2
===============================

A clean clone of commit 36dc44a with an empty build folder, at 8 threads,
ran these make targets and sign-offs in order from a scratch script outside
the repository:

1. ``make -j2 -k`` of every level's layout, views, digests, feed points and
   spare maps, the twelve levels of ``make signoff``: passed in 30 minutes.
2. The ``update-views`` target of every level, then ``git status``: clean,
   so every committed LEF, Liberty, base digest, feed-point file and count
   file of the twelve levels equalled the one just built.
3. The 2.4 and 3.2 ``6_final.def`` and ``6_final.v`` were compared with the
   working build's of runs r69 and r70: equal, byte for byte.
4. ``signoff run signoff/pmud_compact_powerup.toml -D build=build/pmud -D
   cpowerup=build/pmud_compact_powerup --release -j 12``: **SIGNOFF PASS**
   pmud-compact-powerup, 31 passed, the record's 17 figures within tolerance
   of run r69; 22 minutes. ``make powerup-compact-own-checks`` passed.
5. ``signoff run signoff/pmud_power_powerup.toml -D
   power=build/pmud_power_powerup -D layout=build/pmud_power_powerup
   --release -j 12``: **SIGNOFF PASS** pmud-power-powerup, 31 passed, the
   record within tolerance of run r70; 23 minutes. ``make
   power-powerup-own-checks`` passed.
6. ``git status`` was clean at the end.

From 00:40 to 02:04 UTC, 84 minutes. A first attempt from 00:07 ran the disk
of the machine full during its build, beside the build folders of earlier
release and CI runs, and its sign-offs could not start. Those folders were
removed and the run was made again from a new clone and an empty build; no
result of the first attempt was used.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.4
     - 3.2
   * - setup at SS, hold at FF
     - +24.6 ps, +12.7 ps
     - +26.2 ps, +12.0 ps
   * - power over the burst
     - 83.13 mW
     - 58.23 mW
   * - synthesized cells
     - 73,534
     - 72,299
