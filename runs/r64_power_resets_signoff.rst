r64: release 3.1 laid out and signed off on the working build
=============================================================

The 3.1 copy (the 3.0 copy with ``eco/pmud_resets.patch``, commit 12f378e)
was laid out anew by the targets and settings of 3.0: ``make
power-resets-views power-resets-base-digest power-resets-spare-map`` at 8
threads, from synthesis through floorplan, scan, grid, placement, the gated
clock tree, routing, ECO, downsizing and spares, in about 5 minutes beside
the 2.3 layout. ``make power-resets-update-views`` wrote
``views/power_resets/`` (commit 83e37b4).

A later make at the default 4 threads laid the build out again while the
first sign-off of this level was running, since each stage's stamp counts
its thread count; that sign-off was stopped and not used. The layout was
then made once more at 8 threads (3 min 26 s): its LEF, both Liberty views and base
digest came out byte for byte equal to those of the first 8-thread layout,
and the sign-off below ran on it.

Layout
------

The flow's own timing after the ECO: setup +12.7 ps at SS and hold +15.1 ps
at FF. The downsizing stage resized no cell, since the routed layout came
under its 15 ps setup floor. 94,770 cells are placed, 1,616 of them spares in
101 groups of 16 (3.0: 93,397 and 106 groups), with 202 spare flops out of
the chains. Synthesis gave 73,274 cells. The scan chains are 22 of 556 and 4
of 557 flops on ``clk`` (6, 12, 19 and 25, inverted) and 2 of 170 on
``hclk``. ``make reset-ready-delay CPORTS_BUILD=build/pmud_compact_resets
POWER_BUILD=build/pmud_power_resets``: 476 ps from ``hresetn`` at the pin to
``ahb_hreadyout`` at SS.

Sign-off
--------

``signoff run signoff/pmud_power_resets.toml -D power=build/pmud_power_resets
-D layout=build/pmud_power_resets --record -j 12`` on the working build:
**SIGNOFF PASS** pmud-power-resets, 30 checks passed, and frozen, antenna,
levels and record not applicable (the record wrote the level's 15 figures
to ``runs/signoff.csv``); 23 minutes. ``make power-resets-own-checks``
passed in 3 min 36 s, with the gating check: all 90 gates of the routed
netlist equal to ``doc/clock_gates_resets.tsv`` in the six cases.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.1 (this run)
     - 3.0 (run r59)
   * - setup at SS, hold at FF
     - +12.9 ps (``bs_data[245]`` into the capture register), +14.5 ps
     - +13.5 ps, +12.3 ps
   * - power over the second slot's burst, goal at most 60.5 mW
     - 59.27 mW
     - 58.79 mW
   * - static drop over the burst
     - 1.98% (13.8 mV) on VDD, 1.63% (11.4 mV) on VSS
     - 1.88% on VDD, 1.68% on VSS
   * - placed cells, SLVT share
     - 94,770, 4.2%
     - 93,397, 4.7%
   * - wire
     - 651,449 µm
     - 641,320 µm
   * - mutants (all, control), lines, branches
     - 100% (93.3% by the design's own bench), 95.0% (19 of 20), 99.5%,
       99.1%
     - the same
   * - faults of the level
     - 5 of 5 caught
     - 5 of 5

The control survivor is the owner-bank condition ``set_load[1]`` stuck at 1,
as in 3.0. DRC ran on 83 of the die's 414 windows with no marker beyond the
16 rules that stock blocks break. The VDD drop is 0.02 points under the 2%
per rail, at the hold buffer ``hold23219`` at (70.4, 134.2) µm; the flow
holds no target on the drop, and none was tried.

Views in a top
--------------

``make harness HARNESS_VIEWS=views/power_resets BLOCK=build/pmud_power_resets``
and ``make views-top`` with the same variables, at 8 threads, passed: every
pin timed in both, every margin met, no group better in the views than flat
by over 5 ps. The views give up to 19.7 ps less setup and 18.4 ps less hold
than the flat timing (``bs_ready`` at SS) and at most 0.3 ps more. The
``bs_*`` inputs have +13.2 ps of setup at SS in the flat timing.

Not run on 3.1: ``make power-breakdown`` (the power over the whole workload)
and ``make ir-window``.
