r69: release 2.4 laid out and signed off on the working build
=============================================================

The 2.4 copy (the 2.3 copy with ``eco/pmud_powerup.patch``, commit 4424205)
was laid out anew by the targets and settings of 2.2: ``make
powerup-compact-views powerup-compact-base-digest powerup-compact-feed-points
powerup-compact-spare-map`` at 8 threads, from synthesis through floorplan,
scan, grid (``flow/grid_compact_ports.tcl``), placement, clock tree, routing,
ECO and spares, in about four minutes. ``make powerup-compact-update-views``
wrote ``views/compact_powerup/`` and
``signoff/pmud_compact_powerup.power.toml``, whose feed points are those of
2.2 and 2.3.

Layout
------

The flow's own timing after the last stage: setup +19.9 ps at SS and hold
+14.2 ps at FF; no router violation. Synthesis gave 73,540 cells against
75,575 for 2.3, with the clock missed by 140 ps in its own estimate, as
before. 91,783 cells are placed, 1,248 of them spares in 78 groups of 16
(2.3: 92,522 and 76 groups), with 156 spare flops out of the chains. The
scan chains are 22 of 556 and 4 of 557 flops on ``clk`` and 2 of 170 on
``hclk``.

Sign-off
--------

``signoff run signoff/pmud_compact_powerup.toml -D build=build/pmud -D
cpowerup=build/pmud_compact_powerup --record -j 10`` on the working build:
**SIGNOFF PASS** pmud-compact-powerup, 30 checks passed, and frozen,
antenna, levels and record not applicable (the record wrote the level's 15
figures to ``runs/signoff.csv``); 20 minutes. ``make
powerup-compact-own-checks`` passed in 3 minutes, with the four-state reset
check on both netlists in all three bus variants.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.4 (this run)
     - 2.3 (run r63)
   * - setup at SS, hold at FF
     - +24.6 ps (``bs_data[146]`` into the capture register), +12.7 ps
     - +7.2 ps, +14.7 ps
   * - power and static drop over the second slot's burst
     - 83.13 mW; 1.59% (11.2 mV) on VDD, 1.57% (11.0 mV) on VSS
     - 83.19 mW; 1.62% on VDD, 1.54% on VSS
   * - placed cells, SLVT share
     - 91,783, 3.5%
     - 92,522, 4.1%
   * - wire
     - 616,077 µm
     - 610,317 µm
   * - mutants (all, control), lines, branches
     - 100% (30 of 30; 93.3% by the design's own bench), 100% (20 of 20),
       99.5%, 99.1%
     - 100% (93.3%), 95.0%, 99.5%, 99.1%
   * - faults of the level
     - 5 of 5 caught
     - 5 of 5
   * - gate simulation
     - 24 of 24: the twelve runs pass on the synthesized and the final
       netlist from three random starts and all ones
     - the same

The power window is 15,880 to 19,760 ns, the second slot of the 2.4 bench's
workload run (run r68). Gate simulation runs the power-up of every run on
the bus with this slave alone from random starts, where the 2.3 RTL fails.
DRC ran on 68 of the die's 336 windows with no marker beyond the rules that
stock blocks break. No control mutant survives the draw of this level, where
2.3 kept the ``rec_mode`` survivor. Equivalence: 1,048 of 46,418 compare points rest on
20,000 random cycles. The setup margin is back above 2.2's; the worst path
is the ``bs_data`` input budget into the capture register, as on 2.2 and
2.3, and no run looked into why the margin moved.

Views in a top
--------------

``make harness HARNESS_VIEWS=views/compact_powerup
BLOCK=build/pmud_compact_powerup`` and ``make views-top`` with the same
variables, at 3 threads, passed: every pin timed in both, every margin met,
no group better in the views than flat by over 5 ps. The views give up to
32.4 ps less setup and 28.8 ps less hold than the flat timing (``res_*``
outputs at SS). The ``bs_*`` inputs have +21.3 ps of setup at SS in the
flat timing of the harness and +21.1 ps in the harness with the views; hold
is +17.6 ps at FF.
