r33: the recorded sign-off of release 2.0
=========================================

The compact layout of run r32 was routed, fixed by the ECO stage and given
its spares (``make compact-spares``), and then signed off at its own level,
``pmud-compact``, twice on the same build with ``-j 8``.

First run, without ``--record``
-------------------------------

``signoff run signoff/pmud_compact.toml`` on commit 5d75c7b ended in
**SIGNOFF FAIL** with 29 checks passed and two failed:

* ``faults``, 4 of 5: the chain-cut fault ties SI of the first result flop
  low, and the scan-shift check then stops at tracing (``chain 25 after 383
  flops the chain reaches nothing``) before it shifts anything, so it never
  printed the words that the fault entry waited for. The check caught the
  fault. The entry now expects the tracing words.
* ``record``: ``runs/signoff.csv`` had no row for the new level yet.

Recorded run
------------

``signoff run signoff/pmud_compact.toml --record`` on commit 1c2a4ca, on the
same layout, took 25 minutes::

   PASS  faults       5 of 5 items passed, 132 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pmud-compact: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run r29)
     - Release 2.0 (this run)
   * - Die
     - 38,276 µm², 172.044 × 222.480 µm
     - 32,840 µm², 159.408 × 206.010 µm
   * - Core
     - 36,591 µm²
     - 31,280 µm²
   * - Utilization, cells and macros over the core
     - 61.7%
     - 71.3%
   * - Density of the rows beside the macros (``scripts/region_density.py``)
     - 51.4%, regions up to 66.4%
     - 63.6%, regions up to 70.1%
   * - Placed cells with spares, without
     - 92,453, 90,821 (1,632 spares)
     - 91,285, 90,053 (1,232 spares)
   * - Cell area
     - 13,362 µm²
     - 13,158 µm²
   * - Wire length, vias
     - 649.5 mm, 892,847
     - 605.0 mm, 875,384
   * - Global-route overflow
     - none
     - none
   * - Setup at SS, TT, FF
     - +29.5, +112.5, +147.6 ps
     - +22.0, +101.2, +141.5 ps
   * - Hold at SS, TT, FF
     - +36.4, +21.9, +11.0 ps
     - +39.8, +23.3, +14.9 ps
   * - Power over the workload, leakage
     - 67.3 mW, 0.89 mW
     - 66.9 mW, 0.88 mW
   * - Static IR drop, worse rail
     - 1.49% (10.4 mV)
     - 1.82% (12.7 mV)
   * - SLVT share (``make check-targets-compact``)
     - 5.6%
     - 4.2%
   * - DRC
     - 0 beyond the stock markers, 0 router violations
     - 0 beyond the stock markers (47,547), 0 router violations

The wires are 6.8% shorter in all. M5 and M7 carry 12 and 14% less, and M6
2% more, with the pins in front of the UE tables on it. The setup margin drops by 7.5 ps at SS, the worst path now ending at a
capture flop (``u_capture.cap_data[53]``, +18.2 ps in the flow's own timing).
The stage table (``doc/compact_stage_table.rst``) has t+3 at 626.0 ps, over
the 580 ps stage budget and the 40 ps kept for routing, with +24.5 ps of
slack. Hold improves by 3.9 ps at FF. The IR drop rose by 1.22 times, close
to the estimate of run r32 (1.76%) and under the 2% limit per rail.

Own checks
----------

``make compact-own-checks`` passed on the same build: scan shift through all
28 chains (26 of 556 or 557 flops on ``clk``, 2 of 169 on ``hclk``, the 154
spare flops tied and in no chain), no control output unknown after reset,
the targets (SLVT 4.2%, flops and clock buffers LVT, the outline at 62.60%
of the frozen 1.0 netlist), the floorplan (macros, halos, edge rule,
capture column, host region between the UE tables, pin sides with the M6
pins in front of the tables, layers, chains) and the spare map (77 groups,
every site within 14.53 µm of one, the six dedicated groups within 0.98 µm
of their registers), and the bound assertions on the 1.3 copy.

The harness and the block-only top on the 2.0 views (``make harness`` and
``make views-top`` with ``HARNESS_VIEWS=views/compact
BLOCK=build/pmud_compact``) passed: no port group came out better in the
views than in the flat timing by over 5 ps.

Not covered
-----------

The sign-off's limits of the other levels hold here too: DRC on a sample of
the die's windows, typical timing views of the SRAMs, LVS of metal only, and
1,056 of 46,406 RTL compare points on random cycles. The IR figure holds for
the feed points of ``signoff/pmud_compact.power.toml``.
