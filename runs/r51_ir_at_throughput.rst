r51: static drop at the rated throughput, and the grid additions of 2.2 and 3.0
===============================================================================

Until this run every level took its power, and with it the static drop, as
the mean over the whole workload run. That run carries beats in 14,283 of its
36,640 cycles, and the rest are the gaps between slots. A burst, 36 PRBs back
to back at one PRB every 128 cycles for about 3.9 µs, is long against the
grid's time constants, so the grid carries it as a static load. The levels of
2.2 and 3.0 now set the sign-off's power window (``from_ns``, ``to_ns``) to
the second slot's burst, from its first beat (15,761.1 ns) to the cycle of
its last result word (19,636.5 ns), as an RTL run of the workload case gives
them (``make power-window``). The window is 15,760 to 19,640 ns.

First figures
-------------

``signoff run --only power,ir`` with that window, on the first layouts of
2.2 and 3.0 with the mends of run r50 and the grids of 2.0 and 3.0 as they
were:

.. list-table::
   :header-rows: 1

   * - Level
     - Power over the burst
     - VDD drop
     - VSS drop
   * - 3.0
     - 59.19 mW
     - 11.4 mV, 1.63%
     - 17.2 mV, 2.45%, at a lane clock buffer at (15.0, 9.7) µm
   * - 2.2
     - 83.85 mW
     - 15.8 mV, 2.26%, at (68.6, 81.8) µm
     - 20.1 mV, 2.88%, at (48.0, 10.8) µm

Both are over the 2% per rail. On 3.0 the VSS drop over 21.6 µm bins is 15
to 17 mV in the south 43 µm of the west half and 6 to 10 mV above it, while
VDD is 9 to 10 mV in the same bins. The bump pattern puts the first VSS row
35.2 µm from the south edge and the first VDD row 13.6 µm from it, so the
south rows' VSS current runs north to reach a bump. On 2.2 the same holds for
VSS, which has 80 feed points against 100 on VDD, and VDD is over the limit
in the middle of the die as well.

Grid variants
-------------

``flow/ir_window.tcl`` (``make ir-window``) takes the cells' power over the
bursts from a gate-level run of the copy's bench (the SAIF of the breakdown
script), feeds each rail at the sign-off's points, and with
``IR_WINDOW_GRID`` rips the layout's grid up and builds it again with the
additions named in that file, so that variants compare on the same currents.
It leaves out the sign-off's fixed power of the macros, so its figures serve
to compare. Rebuilding the grid unchanged gave a voltage file equal byte for
byte to that of the layout's own grid. Worst drop in mV, VDD and VSS, each
row one variant on the first layouts:

.. list-table::
   :header-rows: 1

   * - Variant
     - 3.0
     - 2.2
   * - the grid as laid out
     - 9.79, 15.0
     - 14.3, 17.5
   * - M7 pitch 5.4 µm (both nets)
     - 9.01, 12.9
     -
   * - M5 and M6 pitch 2.7 µm (both nets)
     - 7.49, 12.6
     -
   * - both of the above
     - 6.00, 10.9
     - 7.05, 12.1
   * - one more VSS strap on M7 (1.2 µm) and M6 between the pairs
     - 9.79, 10.7
     - 14.3, 12.1
   * - one more VSS strap on M8 between the pairs
     - 9.79, 10.9
     - 14.3, 12.8
   * - one more VDD strap on M8 as well
     -
     - 14.3, 12.8
   * - two more VSS straps on M8
     - 9.79, 10.0
     - 14.3, 11.8
   * - two more VSS straps on M8, one more strap of each net on M5
     -
     - 9.60, 9.96
   * - two more VSS straps on M8, one more strap of each net on M5 and M6
     -
     - 8.61, 9.26

The VSS drop is one of reaching a bump: an M8 strap, which carries it east
and west to the VSS M9 straps, does as much as a VSS strap on each of M5, M6
and M7. VDD gains nothing from M8 and much from the M5 straps, so its drop is
the rails' run to the nearest M5 strap of their net. M8 carries no signal
(signals end at M7), so M8 straps take no routing track, and an M5 strap of
each net takes 4.4% of M5's tracks.

Chosen:

* 3.0 (``flow/settings_power.tcl``): two more VSS straps on M8 in each mesh
  pitch, at 9.0 and 16.0 µm, 1.6 µm wide. Nothing else moves: M9, the
  pitches of the pairs and the pins stay those of 1.0, and ``make
  compare-lef-power`` passes.
* 2.2 (``flow/grid_compact_ports.tcl``, given to the 2.0 targets as
  ``COMPACT_GRID``): the same two VSS straps on M8, and one more strap of each
  net on M5 between the M5 pairs, at 2.7 and 3.0 µm. 2.0 and 2.1 keep their
  grid.

The grid's definition moved from ``flow/power.tcl`` into
``flow/power_grid.tcl`` so that both the power stage and the variant study
read it, and a layout names its additions in ``grid_straps``. With no
additions it gives the grid of 1.0 to 2.1 command for command.

On the laid-out grids
---------------------

Both layouts were run again from the power stage with the additions. The
flow's own timing: 3.0 +10.0 ps setup at SS and +15.4 ps hold at FF (+11.9
and +15.2 ps before the additions); 2.2 +16.1 ps and +15.2 ps (+32.4 and
+15.3 ps before), the M5 straps taking the difference. Neither has a router
violation. ``make ir-window`` on the new layouts, with their own grids:

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
   * - 3.0
     - 9.52 mV
     - 9.95 mV
   * - 2.2
     - 9.08 mV
     - 10.2 mV

The sign-off's figures on these layouts are in the records r52 (2.2) and r53
(3.0).

Not measured here
-----------------

The delivered layouts of 1.3.1 and 2.1 were not built in this session, so
their drop over a burst is not measured. Their sign-offs give the whole-run
mean (1.49% and 1.82%); scaled by the burst power of r44 (84.6 against
67.6 mW on 1.3) they would be about 1.9% and 2.3%, an estimate that no run
has measured, and the drop's shape on 3.0 above suggests more on VSS.
