r20: spare cell groups on the 1.1 layout
========================================

Release 1.2 adds groups of spare cells to the routed 1.1 database, so that the
next change of function can be made in the metal layers alone. ``make spares``
(``scripts/spare_map.py plan``, then ``flow/spares.tcl``) ran with THREADS=8
into ``build/pmud_spares`` on a 1.0 and 1.1 build of commit 99eaecd, which
came out byte for byte equal to the release build of run r17 (DEF, database,
SPEF and netlist of both levels compared by SHA-256). ``make spare-map`` then
checked the spared DEF against the plan and wrote ``doc/spare_map.rst`` and
``doc/pmud_spares.png``.

The stage removes the fill, locks every 1.1 cell and sets it dont_touch,
places the planned cells on the freed sites, ties their inputs, sets the
spares and their tie nets dont_touch, routes the tie nets with incremental
global routing and the detailed router, fills again and extracts. It compares
master, place and orientation of every 1.1 instance after legalization,
routing and fill, and stops on any difference.

What the stage added
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (``reports/spare_changes.txt``, ``spare_map.json``)
   * - groups
     - 102: 96 on the lattice (21 of them in the host strip and 5 in the capture
       region, where they join the region's group) and 6 beside registers
   * - cells
     - 1,632 (204 scan flops), 194.8 µm², none moved by legalization
   * - utilization
     - 61.14% to 61.67% of the core
   * - furthest site from a group
     - 14.74 µm (bound 15 µm), at (138.97, 134.06) µm
   * - groups beside registers
     - t+13 0.95 µm, t+14 0.81 µm, t+15 0.57 µm, t+16 0.62 µm, capture
       0.60 µm, result 0.52 µm from the nearest register (bound 5 µm)
   * - tie nets
     - 204, 1,248 µm of wire (M2 593, M3 538, M4 108, M5 8 µm), the longest
       ``spare_g040_hi`` at 20.7 µm
   * - 1.1 nets whose wires the router moved
     - 135 (listed in ``spare_changes.txt``), none of them on the worst setup path
   * - router and placement
     - 0 router violations, 0 antenna violations, ``check_placement`` clean
   * - 1.1 cells moved, resized, removed
     - 0, 0, 0 (the stage's own check)

Before and after
----------------

Setup and hold in the stage's own session, with the extracted wires of each
database, and in the sign-off's slack check (``--only frozen,slack``, below),
whose 1.1 figures are those of run r17:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - With spares
   * - setup, SS, stage's timing
     - +20.90 ps
     - +20.57 ps
   * - hold, FF, stage's timing
     - +14.21 ps
     - +14.21 ps
   * - setup, SS, sign-off
     - +29.84 ps
     - +29.54 ps (goal at least +26.84)
   * - hold, FF, sign-off
     - +12.18 ps
     - +10.97 ps (goal at least +9.18)
   * - cells (``final_slack.txt``)
     - 90,821
     - 92,453
   * - design area
     - 22,371 µm²
     - 22,566 µm²

The worst setup endpoint is ``u_decide.s3_operand[31]`` in both, in both
timings. Its path touches no net that the router moved, and it arrives
0.32 ps later over its 25 stages, which is the coupling of the new cells and
tie wires beside it (the t+13 group stands next to these registers). The
required time is unchanged.

The sign-off's worst hold at FF is the input path from ``bs_data[321]`` to
``u_capture.cap_data[321]`` in both, and it loses 1.21 ps although no cell or
wire on it changed. The loss is in the reference of the input delay. The
constraints time the west inputs from the register whose clock arrives
nearest the mean arrival of ``clk`` (``at_mean_arrival``), and the
spares' coupling moves that mean by about 0.01 ps. That is enough to change
the register picked: ``u_despread.g_slice[2].u_slice.sum[4]`` for 1.1 and
``u_decide.s6_reference[8]`` with the spares. Their clock arrives 150.30 ps
and 149.11 ps at FF in both layouts (sign-off parasitics read into the
layout tool), so the input paths at FF are referred to a clock edge 1.18 ps
earlier. A session of the layout tool with the same constraints picks yet
another pair of neighbours (``u_combine.cpy_acc[1235]`` for 1.1,
``cpy_acc[1234]`` with the spares). So the hold figure of the input ports
moves by about a picosecond with any small change of the clock tree's
loading, and the 3 ps that the goal allows should cover it. We did not
change the constraints.

Register clock arrivals themselves moved by less than 0.1 ps (read with the
sign-off's FF parasitics of each layout). Six of the 135 rerouted 1.1 nets
are clock nets (``clknet_5_17__f_u_decide__02986_``, three leaves of the
lane's gated tree and two of ``clk``), and these keep their sinks, which
the sign-off's frozen clock tree confirms.

Hold of the 27,206 register inputs within 10 µm of a group is +14.21 ps at
worst in the stage's timing (``u_mult.product[10]/SI``, next to the t+14
group and a lattice group), which is the design's worst hold before the
spares too. The median of the groups' worst is +16.4 ps, and 15 groups have
no timed register input in reach (the host strip and the die corners).

Checks run
----------

* The stage's own check of the 1.1 cells was seen to fail: a copy of
  ``flow/spares.tcl`` that unlocks ``u_decide.eco_operand_0`` and moves it by
  one site after legalization stopped with "spares: 1 1.1 cells changed in
  legalization, such as u_decide.eco_operand_0 AND4x1_ASAP7_75t_R {108054
  125010} MX -> AND4x1_ASAP7_75t_R {108108 125010} MX" (exit 1). Moving the
  locked cell was refused by the database itself (ODB-0359).
* ``spare_map.py map`` was seen to fail twice: with a plan that ties one NAND
  input high instead of low ("spare_g010_lo connects 16 pins, the plan 15"),
  and on the 1.1 DEF, which has no spares (1,846 problems). It exits 1 and
  writes no map then.
* ``scripts/check_floorplan.py --eco-flops 15`` on the spared DEF passes every
  floorplan item and fails the scan item only: "204 scan flops in no chain,
  such as spare_g000_flop0". ``scripts/check_scan_shift.py`` on the spared
  netlist shifts all 28 chains and fails on the same 204 flops. The spare
  flops are meant to stay out of the chains, so both checks need the list of
  spare flops (``flops`` in ``spare_map.json``) before they can pass on this
  layout.

What failed on the way
----------------------

* The first run stopped when the plan gave the DEF orientation (``FS``) to
  the database, which takes ``MX``. The plan's Tcl form now names the
  database's orientation.
* In the second run the legalizer moved four spares by a site or a few rows.
  They stood on sites that the capture region's east edge (12.16 µm, off the
  site grid) crosses. Groups outside a region now keep off every site that a
  region's edge crosses, and groups in a region take only sites wholly
  inside, and no spare moves since.
* The first pitch, the bound less twice the group's radius (12.2 µm), gave
  127 groups, and the bound less one radius 121. The generator now tries the
  spacings from the bound less one radius up to the bound and keeps the
  fewest groups: 102 at 15 µm, which still meets the bound everywhere once 7
  groups are added and 9 dropped.

Function and sign-off, first look
---------------------------------

The equivalence checker proves the spared routed netlist equal to the patched
RTL of release 1.1 (``make spares-equiv``, 76 s: "Verdict: EQUIVALENT (exit
0)"), with the spares' open outputs and tied inputs in the netlist.

After merging the main branch, which brought ``signoff/pmud_spares.toml``, the
views were rebuilt (``make spares-update-views``, now with the base digest
``views/spares/pmud.base``: macros and taps as in 1.1, 1,632 more logic
instances, the fill changed) and the sign-off ran in parts, each with its own
``--out``:

::

   signoff run signoff/pmud_spares.toml --only placement,routing,power \
     --out /var/cache/pmud-wt-spares/so-first -D build=build/pmud -D eco=build/pmud_eco \
     -D spares=build/pmud_spares -j 8

.. code-block:: text

   PASS  placement    4 of 4 items passed, 101 s
   PASS  routing      6 of 6 items passed, 634 s
   PASS  power        4 of 4 items passed, 663 s
   figures: die_area_um2=38276 core_area_um2=36591 cell_area_um2=13362 wire_length_um=6.4944e+05 power_mw=67.294
   SIGNOFF PARTIAL pmud-spares (not signed off): 3 passed; ...

The power check annotates 100% of 362,724 pins (359,358 in 1.1), so the
3,162 tie-driven inputs of the spares take their constant value from the
workload's simulation and the annotation bar of 95% is far off. Power is
67.294 mW against 67.291 mW, of which leakage 0.894 mW against 0.892 mW.
Before the configuration was on the main branch, the same power check had run
with ``signoff/pmud_eco.toml`` on a folder that linked the 1.1 sources and the
spared layout (``/var/cache/pmud-wt-spares/probe_spares``), with the same
figures. Routing counts 97,552 signal nets, 0 open, 0 violations and 0
shorts, and 649,438 µm of wire (648,186 µm in 1.1, 1,248 µm of it tie nets).
Placement reads 92,453 cells and 61.67% utilization.

The frozen and slack checks ran the same way into
``/var/cache/pmud-wt-spares/so-frozen-slack``:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 352 s
           note: clock_tree: frozen.except allows 204 changes
           note: logic: frozen.except allows 204 changes
           note: netlist: frozen.except allows 1632 changes
   PASS  slack        45 of 45 items passed, 535 s
   figures: period_ns=0.8138 setup_slack_ns=0.029541 hold_slack_ns=0.010969

Not run or open
---------------

The whole sign-off was not run, so the goals (``cells_added`` among them) and
the rebuilt views and base digest were not judged by it. The own checks that
take the spare flops out of the chain checks are not in this branch, and on
this layout both chain checks fail on the 204 spare flops. The hold figure
of the input ports depends on the register that ``at_mean_arrival`` picks, as
described above.
