r48: sign-off of release 3.0 on the working build
=================================================

``signoff run signoff/pmud_power.toml -j 10`` ran on the final 3.0 layout of
run r47 (``build/pmud_power``, commit 6c4d353). Every check passed but
``record``, which needs the level's row in ``runs/signoff.csv``. A second run
with ``--record`` wrote that row and ended in **SIGNOFF PASS** (30 passed; not
applicable: frozen, antenna, levels, record), in 23 minutes. ``make power-own-checks`` (scan shift,
reset, targets, floorplan, spare map, the abstract and the macro places
against 1.3, the gating check and the bound assertions on the 3.0 copy)
passed, and so did ``make harness`` and ``make views-top`` with
``HARNESS_VIEWS=views/power BLOCK=build/pmud_power``: no port group came out
better in the views than flat by over 5 ps. The five faults of the level were
caught, among them an owner gate tied high, which the bench passes and the
gating check fails. The mutant check passed with 93.3% of all drawn mutants and 95% of the
control's killed by the bench alone. One control survivor is new: the
condition ``set_load[1]`` of the owner bank of set 1 stuck at 1. The gate's
enable is untouched, so the gating check does not see it. It would write
``rec_count[1]`` into owners of set 1 in a cycle where set 1 deals its free
shifts while a walk of set 0 evaluates an entry, and no case brings those two
together. It is listed, not proved.

Power
-----

The sign-off gives 37.50 mW on the workload against the goal of 60.5 mW and
67.30 mW for 1.3.1 (run r29), 44% less. ``make power-breakdown`` on the 3.0
layout gives the windows (with the layout's own extraction, so 0.6% over the
sign-off, as on 1.3 in run r44). It stopped after the unit and kind tables,
because its bank patterns follow the 1.3 flop names and the 3.0 banks are
packed; the banks' duties are those of ``doc/clock_gates.tsv`` (run r46).

.. list-table::
   :header-rows: 1

   * - mW
     - 1.3, run
     - 1.3, bursts
     - 1.3, gaps
     - 3.0, run
     - 3.0, bursts
     - 3.0, gaps
   * - clock network
     - 9.93
     - 12.11
     - 8.54
     - 5.57
     - 7.93
     - 4.05
   * - sequential
     - 16.41
     - 22.53
     - 12.35
     - 8.21
     - 14.57
     - 3.96
   * - combinational
     - 5.46
     - 13.80
     - 0.14
     - 5.36
     - 13.58
     - 0.13
   * - macros (15.0 fixed)
     - 35.83
     - 36.16
     - 35.61
     - 18.59
     - 22.88
     - 15.84
   * - total
     - 67.63
     - 84.62
     - 56.65
     - 37.72
     - 58.95
     - 23.98

By unit over the whole run, the four buffer macros fell from 14.86 to
4.14 mW, the UE tables from 6.88 to 0.38 mW, the clock tree from 9.93 to
5.51 mW, the combiner from 5.53 to 1.37 mW and the context from 4.04 to
0.33 mW. The lane and the despreader, which were gated in 1.0, stay at 4.95
and 2.71 mW.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3.1 (r29)
     - 2.1 (r39)
     - 3.0 (this run)
   * - power (clock, sequential, combinational, macro)
     - 67.3 mW (9.7, 16.4, 5.4, 35.8)
     - 66.9 mW (9.6, 16.4, 5.0, 35.8)
     - 37.5 mW (5.5, 8.2, 5.3, 18.6)
   * - setup at SS, hold at FF
     - +29.5 ps, +11.0 ps
     - +19.9 ps, +14.9 ps
     - +3.4 ps, +13.1 ps
   * - clock gates, gated flops
     - 3, 6,355
     - 3, 6,355
     - 90, 11,986
   * - clock-tree buffers
     - 1,530 in 1.0
     - 1,658
     - 1,641
   * - static IR drop
     - 1.49%
     - 1.82%
     - 1.11%
   * - SLVT share
     - 5.6%
     - 4.2%
     - 5.0%
   * - placed cells, spares
     - 92,453, 1,632
     - 91,285, 1,232
     - 91,519, 1,664
   * - wire length
     - 649,515 µm
     - 605,173 µm
     - 632,119 µm
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0

The gated flops count the flops behind every gate of ``doc/clock_gates.tsv``
(5,631 behind the 87 new ones). The clock-tree buffers are the flow's count of
LVT clock buffers in the final report of each base layout.

Open
----

The setup slack at SS is +3.4 ps, under the 15 ps that the downsizing stage
must keep, so the stage made no cell smaller on this layout (run r47 gives
the cause). The sign-off's limit is met. The release run of all seven levels
from an empty build was not made in this session. The sign-off's own limits
hold as on the other levels: DRC on a sample of windows, typical timing views
of the SRAMs, LVS of metal only, and random RTL compare points.
