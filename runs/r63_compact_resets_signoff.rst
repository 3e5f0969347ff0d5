r63: release 2.3 laid out and signed off on the working build
=============================================================

The 2.3 copy (the 2.2 copy with ``eco/pmud_resets.patch``, commit 12f378e)
was laid out anew by the targets and settings of 2.2: ``make
resets-compact-views resets-compact-base-digest resets-compact-feed-points
resets-compact-spare-map`` at 8 threads, from synthesis through floorplan,
scan, grid (``flow/grid_compact_ports.tcl``), placement, clock tree, routing,
ECO and spares, in about three minutes. ``make resets-compact-update-views``
wrote ``views/compact_resets/`` and ``signoff/pmud_compact_resets.power.toml``
(commit 83e37b4), whose feed points are those of 2.2.

Layout
------

The flow's own timing after the last stage: setup +6.9 ps at SS and hold
+15.2 ps at FF; no router violation. Synthesis gave 75,575 cells against
75,753 for 2.2; the AHB slave has 421 cells against 422, and the other
units moved by up to 218 cells (decision −218, combiner +93, lanes −79,
context −68) though their RTL did not change. 92,522 cells are placed,
1,216 of them spares in 76 groups of 16 (2.2: 94,007 and 77 groups), with
152 spare flops out of the chains. The scan chains are 22 of 556 and 4 of
557 flops on ``clk`` (6, 12, 19 and 25, inverted) and 2 of 170 on ``hclk``.
``make reset-ready-delay CPORTS_BUILD=build/pmud_compact_resets
POWER_BUILD=build/pmud_power_resets``: 440 ps from ``hresetn`` at the pin to
``ahb_hreadyout`` at SS.

Sign-off
--------

``signoff run signoff/pmud_compact_resets.toml -D build=build/pmud -D
cresets=build/pmud_compact_resets --record -j 12`` on the working build:
**SIGNOFF PASS** pmud-compact-resets, 30 checks passed, and frozen, antenna,
levels and record not applicable (the record wrote the level's 15 figures
to ``runs/signoff.csv``); 22 minutes. ``make resets-compact-own-checks``
passed in 3 min 16 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.3 (this run)
     - 2.2 (run r58)
   * - setup at SS, hold at FF
     - +7.2 ps (``bs_data[32]`` into the capture register), +14.7 ps
     - +20.2 ps, +14.5 ps
   * - power and static drop over the second slot's burst
     - 83.19 mW; 1.62% (11.3 mV) on VDD, 1.54% (10.8 mV) on VSS
     - 83.4 mW; 1.62% on VDD, 1.57% on VSS
   * - placed cells, SLVT share
     - 92,522, 4.1%
     - 94,007, 3.6%
   * - wire
     - 610,317 µm
     - 607,397 µm
   * - mutants (all, control), lines, branches
     - 100% (93.3% by the design's own bench), 95.0% (19 of 20), 99.5%,
       99.1%
     - the same
   * - faults of the level
     - 5 of 5 caught
     - 5 of 5
   * - gate simulation
     - the twelve runs pass on the synthesized and the final netlist from
       four starting states
     - the same

The one control survivor is the ``rec_mode`` reset of the context, as in 1.3,
2.1 and 2.2. DRC ran on 68 of the die's 336 windows with no marker beyond
the 13 rules that stock blocks break. Equivalence: 1,044 of 46,418 compare
points rest on 20,000 random cycles.

The setup margin is 13 ps smaller than 2.2's. The worst path is the
``bs_data`` input budget into the capture register, as on 2.2 (there
``bs_data[346]``); the synthesis of the unchanged units differs from 2.2's,
and so do placement and the clock tree. Why the budget path lost 13 ps was
not analysed. No stage of the 2.0 flow holds a setup floor, and no run tried
to restore the margin.

Views in a top
--------------

``make harness HARNESS_VIEWS=views/compact_resets BLOCK=build/pmud_compact_resets``
and ``make views-top`` with the same variables, at 3 threads, passed: every
pin timed in both, every margin met, no group better in the views than flat
by over 5 ps. The views give up to 14.4 ps less setup and 11.8 ps less hold
than the flat timing (``bs_ready`` at SS) and at most 0.6 ps more. The
``bs_*`` inputs have +2.5 ps of setup at SS in the flat timing of the
harness and +2.3 ps in the harness with the views; hold is +23.3 ps at FF.
