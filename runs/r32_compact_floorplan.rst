r32: the compact floorplan and its global-route trial (release 2.0)
===================================================================

Release 2.0 lays out the resynthesized 1.3 copy (``make metal-synth``) in
the compact outline: 2,872 sites by 747 rows, a core of 155.088 × 201.690 µm
and a die of 159.408 × 206.010 µm (32,840 µm²). The settings are
``flow/settings_compact.tcl``; every stage script is the one of 1.0. All runs
used THREADS=8.

Arrangement
-----------

The 1.0 arrangement with the UE tables 20 µm in from the east edge would have
left a 14 µm east strip at about 3% density (it is 4.2% on the routed 1.3
layout) while the bands around the buffer block filled up. We moved the UE
tables flush with the east edge (east gap 0.020 µm, one site short of the
edge) and with the north and south edges, and put the result flops and the
AHB slave in the 33.6 µm gap between them (the ``host_strip`` region, 138.5
to 157.2 µm by 88.2 to 117.8 µm). The east pins keep the 1.0 order and spread
over the middle half of the edge (51.8 to 154.2 µm): 47 alternate on M4 and
M6 in the gap, and the 114 in front of the tables or their halos are on M6,
which passes over them. The buffer
block stays centred between the west edge and the tables, with the 10 µm
channel, and the capture column keeps its 10 µm at the west edge, whose ends
beyond the pin span take logic.

Region densities
----------------

``make compact-trial`` measures the standard-cell area over the rows of each
region (``scripts/region_density.py``; rows are cut at the macro halos, taps
and fill left out). At the timing-driven global placement, before
legalization and repair, every region is at or under 63.1%:

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (µm²)
     - Global placement
     - Legalized
     - Routed, with spares
     - 1.3 routed
   * - capture column
     - 2,017
     - 28.7%
     - 27.5%
     - 34.6%
     - 29.1%
   * - despreader band
     - 1,882
     - 61.3%
     - 63.3%
     - 70.1%
     - 63.5%
   * - north band
     - 6,445
     - 63.1%
     - 63.1%
     - 67.2%
     - 64.6%
   * - south band
     - 6,445
     - 63.1%
     - 63.4%
     - 68.2%
     - 63.8%
   * - gap before the UE tables
     - 2,675
     - 61.6%
     - 61.8%
     - 68.2%
     - 66.4%
   * - east logic between the tables
     - 552
     - 26.2%
     - 26.6%
     - 29.4%
     - 4.2% (east strip)
   * - all regions
     - 20,016
     - 58.3%
     - 58.4%
     - 63.6%
     - 51.4%

The placement density stays at 0.62, which the placer holds in every region
that it can spread into, so the bands come out within a point of 63% and no
region needs a blockage. The routed column counts the clock tree, the repair
and the 1,232 spare cells.

Global route with the straps
----------------------------

The straps are those of 1.0: M5 and M6 at 5.4 µm, M7 at 10.8 µm, the M8 and
M9 mesh at 21.6 µm. ``scripts/strap_tracks.py`` counts the tracks that a
strap and its spacing take on the placed DEF:

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks
     - Taken by straps
   * - M5
     - 3,321
     - 202 (6.1%)
   * - M6
     - 3,219
     - 456 (14.2%)
   * - M7
     - 2,491
     - 300 (12.0%)

The grid is uniform, so each band loses the same share as 1.0. The trial
routes the placed DEF with the flow's layers and held-back capacity (0.3 on
M2 and M3, 0.2 on M4 to M7) in the open global router, which reports usage
by layer (``flow/congestion_map.tcl``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow
   * - M2
     - 48.8%
     - 0
   * - M3
     - 46.0%
     - 0
   * - M4
     - 26.8%
     - 0
   * - M5
     - 22.6%
     - 0
   * - M6
     - 12.7%
     - 0
   * - M7
     - 8.1%
     - 0

.. image:: r32_congestion.png

The picture (``make compact-trial``) shows gcell usage against the adjusted
capacity. The macros read as full because they block M1 to M4. The busiest
logic is the north band above the block and the buffer channel, with no
gcell over its capacity. The layout's own global route in ``make
compact-route`` also ended without overflow: 94 gcell edges went past the
held-back capacity by 101 tracks, each with free tracks left (74 edges by 76
tracks on 1.0).

Placed slack
------------

The first placement gave −62.2 ps at SS with ideal clocks, over the 1.0 bar
of −41 ps. The ten worst paths started at ``u_combine.entry_energy[5][9]``,
whose fanout ran through a slew buffer (BUFx2, 16 loads, 130 ps) that the
placement's repair had sized for slew alone, across the buffer channel to the
accumulators north of the block. The compact settings now turn on a setup
repair after the placement's slew repair (``place_setup_repair``), and the
placement reaches +25.1 ps (hold −6.6 ps before the clock tree, repaired
later). The 1.0 outline keeps its placement script unchanged.

Power grid
----------

``make compact-ir`` runs the router's static analysis on the placed compact
layout and on the placed 1.0 layout with the same activity, per rail, from
the feed points of each outline (``scripts/feed_points.py``, which
reproduces the 196 feed points of the ``pmud`` configuration). The analysis
prices every cell at a default activity, so its drops are about 19 times the
sign-off's. We scale it by the ratio of 1.0's sign-off drop (10.435 mV,
run r29) to its own worst drop:

.. list-table::
   :header-rows: 1

   * - Region
     - VDD (mV)
     - VSS (mV)
     - Sign-off estimate
   * - capture column
     - 91.4
     - 136.7
     - 1.02%
   * - despreader band
     - 84.0
     - 90.2
     - 0.67%
   * - north band
     - 99.1
     - 134.5
     - 1.00%
   * - south band
     - 164.3
     - 236.2
     - 1.76%
   * - gap before the UE tables
     - 178.7
     - 165.6
     - 1.33%
   * - east logic
     - 96.6
     - 83.9
     - 0.72%

The worst point is on VSS in the south band, at an estimated 1.76% against
1.49% for 1.0 (1.18 times, near the review's expected 1.25). The compact die
loses the top row of VSS bumps, which is where that rail loses most. At 1.76%
the 1.0 pitches meet the 2% limit on every rail and in every region, so we
keep them, and the strap density over the macros is that of 1.0. Denser M5
and M6 straps would take tracks from the two busiest bands for no need. The
sign-off's own IR check on the routed layout is the test.

Not checked here
----------------

The analysis used the slow corner's Liberty and a default activity, not the
workload, so the estimate rests on the 1.0 scale holding for 2.0. M8 and M9
have no resistance in the kit's wire values, and the analysis gives them M7's
sheet resistance at their own width.
