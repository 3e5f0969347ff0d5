r52: release 2.2 laid out in the compact outline and signed off on the working build
====================================================================================

Release 2.2 is the 2.1 copy with ``eco/pmud_ports.patch`` (run r50), laid out
anew in the compact outline by the targets and settings of 2.0, with the
grid additions of ``flow/grid_compact_ports.tcl`` (run r51). ``make
ports-compact-spares`` synthesizes the copy and runs floorplan, scan, grid,
placement, clock tree, routing, ECO and the spares of the 1.2 rules into
``build/pmud_compact_ports/``, all at 8 threads; ``make
ports-compact-update-views`` wrote ``views/compact_ports/`` and the feed
points ``signoff/pmud_compact_ports.power.toml``. A layout run from synthesis
to the spared layout took about three minutes.

Layout
------

The flow's own timing: setup +16.1 ps at SS and hold +15.2 ps at FF after the
spares, against +32.4 and +15.3 ps on the same netlist with the 2.0 grid
(run r51); the M5 straps of the additions took the difference. No router
violation remained. 90,192 cells are placed, 1,296 of them spares in 81
groups of 16, with 162 spare flops out of the chains. The scan chains are
stitched by location: 22 chains on ``clk`` of 556 flops, 4 of 557 (chains 6,
12, 19 and 25, whose outputs are inverted) and 2 on ``hclk`` of 170, one
more each than in 2.0 for the AHB slave's two new flops.

Sign-off
--------

``signoff run signoff/pmud_compact_ports.toml --record -j 12`` on the working
build: **SIGNOFF PASS**, 30 checks passed, and frozen, antenna, levels and
record not applicable (the record wrote 15 figures to ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2 (this run)
     - 2.1 (run r39)
   * - setup at SS, hold at FF
     - +22.7 ps, +8.5 ps
     - +19.9 ps, +14.9 ps
   * - power and static drop
     - 83.5 mW and 1.56% (10.9 mV) over the second slot's burst
     - 66.9 mW and 1.82% over the whole run
   * - power by kind (clock, sequential, combinational, macro)
     - 12.2, 22.5, 12.6, 36.1 mW
     -
   * - placed cells, spares
     - 90,192, 1,296
     - 91,285, 1,232
   * - wire
     - 632,912 µm
     -
   * - mutants (all, control), lines, branches
     - 93.3%, 90.0%, 99.5%, 99.1%
     - 30 of 30, 18 of 20, 99.5%, 99.0%
   * - faults of the level
     - 5 of 5 caught
     - 4 of 4

The two control survivors are the reset of ``rec_mode`` held at 0 and the
reset of ``job_floor`` held at 0 in ``pmud_context``, the survivors of 1.3
and 2.1 (runs r29 and r39), which ``make prove-survivors`` (1.3) proves to
change no result word. Neither is in the logic of the mends. The hold margin
at FF fell from +15.2 ps in the flow to +8.5 ps in the sign-off's extraction
and is positive.

Own checks
----------

``make ports-compact-own-checks`` passed: scan shift through all 28 chains,
no control output unknown after reset in four-state simulation of both
netlists, the targets (SLVT 4.0% of 90,192 cells, every flop and clock
buffer LVT, the core outline frozen at 155.088 × 201.690 µm), the
floorplan of 2.0 (macros, pins on their sides, capture column, host strip,
chains), the spare map (81 groups, reach 14.69 µm against 15.0 µm) and the
bound assertions on the 2.2 copy (12 runs, smallest record margin 8 cycles).

Hand-off
--------

``make harness HARNESS_VIEWS=views/compact_ports BLOCK=build/pmud_compact_ports``
and ``make views-top`` with the same variables: every pin timed in both,
every margin met, and no port group better in the views than flat by over
5 ps. The views give up to 17.1 ps less setup margin (``res_*`` at SS) and
14.5 ps less hold margin (``bs_ready`` at FF) than the flat timing. ``make
ports-compact-doc-image``, ``ports-compact-unit-image`` and
``ports-compact-spare-map-doc`` wrote the pictures and spare map under
``doc/``.
