r58: release 2.2 laid out again with the AHB completion on the bus's HREADY, signed off on the working build
=============================================================================================================

The 2.2 copy of run r57 (``eco/pmud_ports.patch`` at commit e6cc5ae) was laid
out anew by the same targets and settings as in run r52: ``make
ports-compact-views ports-compact-base-digest ports-compact-feed-points
ports-compact-spare-map`` at 8 threads, from synthesis through floorplan,
scan, grid (``flow/grid_compact_ports.tcl``), placement, clock tree, routing,
ECO and the spares, in about three minutes. ``make
ports-compact-update-views`` wrote ``views/compact_ports/``: the LEF and the
feed points are unchanged, the Liberty views and the base digest are new. The
pictures and the spare map under ``doc/`` were drawn again.

Layout
------

The flow's own timing after the last stage: setup +19.6 ps at SS and hold
+15.4 ps at FF. No router violation remained. 94,007 cells are placed
against 90,192 in r52, 1,232 of them spares in 77 groups of 16 (r52: 81
groups), with 154 spare flops out of the chains. Synthesis gave 75,753 cells
against 73,419; by unit the growth is in the combiner (+949), the lanes
(+647), the decision (+365) and the context (+243), whose RTL did not
change, while the AHB slave grew by 8 cells and the channel by 24. The
scan chains are 22 of 556 and 4 of 557 flops on ``clk`` and 2 of 170 on
``hclk``, as in r52.

``make reset-ready-delay``: 449 ps from ``hresetn`` at the pin to
``ahb_hreadyout`` at SS, through the synchronizer's clear (r52's layout:
0.52 ns, run r50).

Sign-off
--------

``signoff run signoff/pmud_compact_ports.toml -D build=build -D
cports=build/pmud_compact_ports --record -j 12`` on the working build:
**SIGNOFF PASS**, 30 checks passed, and frozen, antenna, levels and record
not applicable (the record wrote 15 figures to ``runs/signoff.csv``). ``make
ports-compact-own-checks`` passed, in 2 min 40 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2 (this run)
     - 2.2 of r52
   * - setup at SS, hold at FF
     - +20.2 ps (``bs_data[346]`` into the capture register), +14.5 ps
     - +22.7 ps, +8.5 ps
   * - power and static drop over the second slot's burst
     - 83.4 mW; 1.62% (11.4 mV) on VDD, 1.57% (11.0 mV) on VSS
     - 83.5 mW and 1.56% (10.9 mV)
   * - placed cells, SLVT share
     - 94,007, 3.6%
     - 90,192, 4.0%
   * - wire
     - 607,397 µm
     - 632,912 µm
   * - mutants (all, control), lines, branches
     - 100% (93.3% by the design's own bench), 95.0% (19 of 20), 99.5%,
       99.1%
     - 93.3%, 90.0%, 99.5%, 99.1%
   * - faults of the level
     - 5 of 5 caught
     - 5 of 5
   * - gate simulation
     - the twelve runs pass on the synthesized and the final netlist from
       four starting states
     - the same

The one control survivor is the ``rec_mode`` reset of the context, as in 1.3,
2.1 and r52. The ``job_floor`` mutant, a survivor in r52, was drawn again and
the sign-off proved it equivalent. DRC
ran on 68 of the die's 336 windows with no marker beyond the rules that
stock blocks break. ``make bench-ports-race-fault`` and ``make
bench-ports-fault`` pass on this commit.

Views in a top
--------------

``make harness HARNESS_VIEWS=views/compact_ports BLOCK=build/pmud_compact_ports
THREADS=4`` and ``make views-top`` with the same variables passed on the
views of this run: every pin timed in both, every margin met, no group better
in the views than flat by over 5 ps. The views give up to 18.8 ps less setup
and 16.7 ps less hold than the flat timing (``bs_ready`` at SS), and at most
0.4 ps more.
