r39: recorded sign-off of release 2.1
=====================================

The routed 2.1 layout of run r38, with the final walk patch (commit
``ffc86e9`` and its successors, whose 2.1 copy holds the regenerated
``commit`` case and ``walk_jobs``), was signed off whole as
``pmud-compact-metal`` with ``--record``, which wrote the level's rows into
``runs/signoff.csv``::

   $ signoff run signoff/pmud_compact_metal.toml --record -j 10 --out build/signoff_cmetal_record
   SIGNOFF PASS pmud-compact-metal: 31 passed; not applicable: antenna, levels, record

A first whole run, before the patch held the regenerated ``commit`` case,
failed in bench, coverage, mutants and gate simulation on that one run
(``read 0x018: 0007013e fits no alternative``) and in record, for want of
the rows. Every layout item passed in it.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (run r33)
     - 2.1
   * - Setup at SS, TT, FF (ps)
     - +22.0, +101.2, +141.5
     - +19.9, +101.2, +142.1
   * - Hold at SS, TT, FF (ps)
     - +39.8, +23.3, +14.9
     - +39.8, +23.3, +14.9
   * - IR drop, VDD and VSS
     - 1.82%
     - 1.82%, 1.65%
   * - Power (workload)
     - 66.9 mW
     - 66.9 mW
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - Nets rerouted (goal at most 16)
     -
     - 16
   * - Router violations, DRC
     - 0, passed
     - 0, passed
   * - Mutants, all and control
     - 
     - 30 of 30, 18 of 20
   * - Lines, branches
     -
     - 99.5%, 99.0%

Setup is 2.1 ps below 2.0's, against the level's goal of +19.0 ps (r33 less
3 ps), so 0.9 ps remains. The worst path is the same in both runs
(``bs_data[53]`` to the capture register). Its port budget counts from the
register nearest the mean clock arrival, and that register changed from
``u_context.rec_mode[1][1][0]`` (0.2959 ns) to ``u_decide.pair_value[0][0][8]``
(0.2980 ns). Small coupling changes of the rerouted nets are the likely
cause, which was not confirmed. No path through the patch is near it.

The three faults were caught: the 2.0 drop term put back fails the bench in
``walk_jobs`` (word ``0628790480710000`` fits no alternative), a used spare
dropped from the list fails ``make check-spare-map-compact-metal``, and a
cell moved in the GDS fails ``make compare-masks-compact-metal``.

The two control survivors are ``job_floor``'s reset value stuck at zero,
which is the value it resets to, and the sequence ``n_cs`` write stuck at 1,
the mutant that ``make prove-ncs-mutant`` settles on 1.0 to 1.3 (review
table, R2). The draw held no mutant of the patch's terms. Those are killed
by ``walk_jobs`` and shown to differ from 2.0 by ``make prove-walk`` (runs
r35 and r37).

``make compact-metal-own-checks`` passed (run r38), and ``make harness`` and
``make views-top`` with ``HARNESS_VIEWS=views/compact_metal
BLOCK=build/pmud_compact_metal`` passed: every pin timed, every margin met,
and no port group better in the views than flat by over 5 ps.

Not covered: as for the other levels, DRC on a sample of the die's windows,
typical timing views of the SRAMs, LVS of metal only, and the RTL compare
points on random cycles.
