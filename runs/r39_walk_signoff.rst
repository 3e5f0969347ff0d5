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
3 ps), so 0.9 ps remains. The loss lies in the register that the input
budgets count from, not in any path, as the section on the setup margin
below shows. No path through the patch is near it.

The three faults were caught: the 2.0 drop term put back fails the bench in
``walk_jobs`` (word ``0628790480710000`` fits no alternative), a used spare
dropped from the list fails ``make check-spare-map-compact-metal``, and a
cell moved in the GDS fails ``make compare-masks-compact-metal``.

The two control survivors are ``job_floor``'s reset value stuck at zero,
which is the value it resets to, and the sequence ``n_cs`` write stuck at 1
(review table, R2), which ``make prove-ncs-mutant-walk`` has since proved
equivalent on the 2.1 control itself (run r43). The draw held no mutant of the patch's terms. Those are killed
by ``walk_jobs`` and shown to differ from 2.0 by ``make prove-walk`` (runs
r35 and r37).

``make compact-metal-own-checks`` passed (run r38), and ``make harness`` and
``make views-top`` with ``HARNESS_VIEWS=views/compact_metal
BLOCK=build/pmud_compact_metal`` passed: every pin timed, every margin met,
and no port group better in the views than flat by over 5 ps.

Setup margin against 2.0
------------------------

The worst path is the same in both runs (``bs_data[53]`` to
``u_capture.cap_data[53]``), and its cells, wires and capture clock read the
same to the last digit of the report. Only its start moved. The beamspace
inputs' budget counts from the clock pin of the register nearest the mean
clock arrival of ``clk``, where each register's arrival is taken midway
between its early and late arrival and the mean is taken over all 14,466
registers. At setup the budget starts from that register's late arrival.
The reference changed from ``u_context.rec_mode[1][1][0]`` to
``u_decide.pair_value[0][0][8]``.

Neither register's clock moved, and the clock nets from ``clk`` down to each
of them have the same extracted capacitance on both layouts. The mean moved
instead. The two registers' midpoints lie only 3.51 fs apart, and the mean
rose by 3.65 fs, across the point halfway between them. Their late arrivals
lie 2.12 ps apart, because ``pair_value`` is clocked through the decide
unit's clock gate and its branch spreads early and late by 47.07 ps against
42.84 ps for ``rec_mode``. Those 2.12 ps are the whole loss. The figures are
those of the sign-off's timing at SS in run r40, which took the reference
as below (``timing/func/SS/sta.tsv``, lines ``sink``, ``reference`` and
``worst``), read to the attosecond in a timing session of our own on the
same database, libraries, parasitics and constraints:

.. list-table::
   :header-rows: 1

   * - At SS, ``clk``
     - 2.0
     - 2.1
   * - Mean arrival, 14,466 registers
     - 274.448841 ps
     - 274.452491 ps
   * - ``rec_mode[1][1][0]``, middle (early, late)
     - 274.449061 ps (253.032, 295.867), 0.22 fs from the mean
     - the same, 3.43 fs from the mean
   * - ``pair_value[0][0][8]``, middle (early, late)
     - 274.452572 ps (250.918, 297.987), 3.73 fs from the mean
     - the same, 0.08 fs from the mean
   * - Reference of the beamspace inputs
     - ``rec_mode[1][1][0]``
     - ``pair_value[0][0][8]``
   * - Worst setup (``bs_data[53]``)
     - +22.0 ps
     - +19.9 ps

The edit left every clock wire in place, but it moved the extracted
capacitance of 28 clock nets that run within 3.3 µm of the rerouted wiring,
beside spare groups g055 and g069 and the framer's g043, by −0.04 to
+0.25 fF. The largest change is on ``clknet_7_24__f_clk``, whose coupling
to the rerouted net ``_05221_`` rose from 0.051 to 0.389 fF (+0.245 fF in
all). The leaf nets beside the new wires of ``u_framer._0421_`` and
``net5259`` follow with +0.08 to +0.11 fF. In all, 1,979 registers came
later by up to 0.29 ps and 347 earlier by up to 0.03 ps, +52.8 ps summed,
of which the 140 registers below ``clknet_7_24__f_clk`` carry +30.0 ps. The
capacitances come from the sign-off's SPEF of both levels in run r40::

   $ python3 scripts/spef_compare.py pmud-compact/parasitics/SS.spef pmud-compact-metal/parasitics/SS.spef --match '^clknet'
   nets: 96796 before, 96803 after; 1137 changed, 0 only before, 7 only after
   clknet_7_24__f_clk  4.8679 -> 5.1130 fF (+0.2451)  _05221_ 0.0511 -> 0.3891, net3846 0.0700 -> 0.0691, ...
   clknet_leaf_297_clk  1.2196 -> 1.3328 fF (+0.1132)  u_framer._0421_ 0.0000 -> 0.1493, ...
   clknet_leaf_132_u_decide__03046_  1.0315 -> 1.1267 fF (+0.0952)  _05221_ 0.0000 -> 0.1130, net5259 0.0000 -> 0.0946, ...
   clknet_leaf_313_clk  0.9238 -> 1.0073 fF (+0.0836)  net5259 0.0000 -> 0.1528, ...
   28 changed nets match '^clknet'

To confirm it, we put the 2.0 extraction of those 28 clock nets into the 2.1
SPEF and timed the 2.1 database again in the same session. The mean, the
reference and the slack came back to 2.0's exactly (+22.0 ps with
``rec_mode``). With ``clknet_7_24__f_clk`` alone put back, the mean stood
1.86 fs above 2.0's, the reference became ``u_capture.cap_prb[8]`` and the
slack read +23.4 ps. The DEFs of both levels differ in the wiring of the 16
rerouted nets only.

The reference changed at the other corners too, at TT from
``u_lane.g_lane[0].difference[2][12]`` to ``u_lane.g_lane[0].bin_reg[7][20]``
(−0.04 ps) and at FF from ``u_lane.g_lane[0].difference_dft[1][7]`` to
``u_lane.en_energy[46]`` (+0.6 ps, the FF setup of the table). The mean of
the ``sink`` lines of their ``sta.tsv`` rose by 2.5 fs at TT and 2.0 fs at
FF, which points to the same cause, but only SS was timed again. The beamspace inputs' hold moved with
it, at SS from +52.1 to +49.9 ps and at FF from +16.3 to +16.9 ps, while the
worst hold stays on other paths. So the port budgets of this block follow the
choice of reference, not any path. The ten registers within 2 fs of 2.0's
mean have late arrivals from 294.5 to 298.1 ps, so a metal change anywhere
near a clock net can move every port budget by up to 3.6 ps either way.

Not covered
-----------

As for the other levels, the sign-off did not cover DRC outside a sample of
the die's windows, SRAM timing beyond their typical views, LVS below metal,
or the RTL compare points that rest on random cycles. Our own timing session
and the exchange of parasitics ran at SS only. The references at TT and FF
and their slacks were read from the sign-off's reports, not timed again.
