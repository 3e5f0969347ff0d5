r70: release 3.2 laid out and signed off on the working build
=============================================================

The 3.2 copy (the 3.1 copy with ``eco/pmud_powerup.patch``, commit 4424205)
was laid out anew by the targets and settings of 3.0: ``make
power-powerup-views power-powerup-base-digest power-powerup-spare-map`` at 8
threads, from synthesis through floorplan, scan, grid, placement, the gated
clock tree, routing, ECO, downsizing and spares, in about 5 minutes after
the 2.4 layout. ``make power-powerup-update-views`` wrote
``views/power_powerup/``, and ``make power-powerup-gate-plan`` wrote
``doc/clock_gates_powerup.tsv`` from the 2.4 copy.

Layout
------

Synthesis gave 72,305 cells (3.1: 73,274). The routed layout timed at
+32.9 ps setup in the flow's own timing before downsizing, over the 15 ps
floor, so the downsizing stage resized 6,268 cells and kept 5,870 of them
(33 restored for slew, 365 for timing). After spares the flow's own timing
is +20.1 ps setup at SS and +14.9 ps hold at FF. 93,781 cells are placed,
1,648 of them spares in 103 groups of 16 (3.1: 94,770 and 101 groups), with
206 spare flops out of the chains. The scan chains are 22 of 556 and 4 of
557 flops on ``clk`` (6, 12, 19 and 25, inverted) and 2 of 170 on ``hclk``.
``make reset-ready-delay CPORTS_BUILD=build/pmud_compact_powerup
POWER_BUILD=build/pmud_power_powerup``: 439 ps on 2.4 and 436 ps on 3.2 from
``hresetn`` at the pin to ``ahb_hreadyout`` at SS.

Sign-off
--------

``signoff run signoff/pmud_power_powerup.toml -D power=build/pmud_power_powerup
-D layout=build/pmud_power_powerup --record -j 10`` on the working build:
**SIGNOFF PASS** pmud-power-powerup, 30 checks passed, and frozen, antenna,
levels and record not applicable (the record wrote the level's 15 figures
to ``runs/signoff.csv``); 23 minutes. ``make power-powerup-own-checks``
passed, with the four-state reset check on both netlists in all three bus
variants and the gating check against ``doc/clock_gates_powerup.tsv``
(90 gates, each equal to its plan in the six cases). ``make
prove-power-powerup`` passed in 165 s, each variant failing.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.2 (this run)
     - 3.1 (run r64)
   * - setup at SS, hold at FF
     - +26.2 ps (``u_framer`` shift copy into a despreader carry), +12.0 ps
     - +12.9 ps, +14.5 ps
   * - power over the second slot's burst (goal at most 60.5 mW)
     - 58.23 mW
     - 59.27 mW
   * - static drop over the burst
     - 1.83% (12.8 mV) on VDD, 1.59% (11.1 mV) on VSS
     - 1.98% on VDD, 1.63% on VSS
   * - placed cells, SLVT share
     - 93,781, 4.0%
     - 94,770, 4.2%
   * - mutants (all, control)
     - 100% (30 of 30; 93.3% by the design's own bench), 95.0% (19 of 20)
     - the same
   * - gate simulation
     - 24 of 24, from three random starts and all ones on both netlists
     - the same

The one control survivor is ``set_load[1]`` stuck at 1 in the context's
owner condition, as in 3.0 and 3.1, listed and not proved. DRC ran on 83 of
the die's 414 windows with no marker beyond the rules that stock blocks
break. Equivalence: 1,052 of 45,832 compare points rest on 20,000 random
cycles. The lower power and drop than 3.1 come with the downsizing that 3.1
skipped; neither was a target of the run.

Views in a top
--------------

``make harness HARNESS_VIEWS=views/power_powerup
BLOCK=build/pmud_power_powerup`` and ``make views-top`` with the same
variables, at 3 threads, passed: every pin timed in both, every margin met,
no group better in the views than flat by over 5 ps. The views give up to
14.4 ps less hold (``ahb_*`` outputs) and 14.0 ps less setup (``bs_ready``)
than the flat timing at SS. The ``bs_*`` inputs have +32.1 ps of setup at SS
in the flat timing of the harness and +31.3 ps in the harness with the
views; hold is +16.8 ps at FF.
