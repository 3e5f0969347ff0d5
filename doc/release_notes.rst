PMUD release notes
==================

PMUD is released on the outline that the requirements set, as 1.0 and the
changes 1.1, 1.2 and 1.3, each made on the routed layout of the one before,
and as the derivative 2.0 in a smaller outline of its own, with its change
2.1 made on the routed 2.0 layout. Release 2.2 lays the 2.1 function out
anew in the compact outline with two mends at the ports, and release 3.0 lays
the same function out anew, with clock gates, on the requirements' outline.
Releases 2.3 and 3.1 add a third mend at the AHB port to 2.2 and 3.0 and lay
each out anew in its outline, and releases 2.4 and 3.2 add a fourth to 2.3
and 3.1 in the same way. A point release
(1.0.1, 1.1.1, 1.3.1) corrects the hand-off or the checks of a release and
keeps its layout. Every figure names the run that made it, and the records of
the runs stand in ``runs/`` beside the run table.

Release 3.2
-----------

Release 3.2 is release 3.1 with the mend of review Q7: while both resets are
seen on ``hclk``, the AHB-Lite slave ends whatever its record of a data phase
holds with a whole ERROR in the reset and then empties the record, whatever
the bus shows. Both resets are low together at power-up, so the slave starts
from its own resets on any AHB-Lite bus, also one whose HREADY is the
slave's own ``ahb_hreadyout``, and the bus need no longer show HREADY high in
its power-up reset. A data phase held through both resets still ends with
ERROR, now in the reset or after it, and an ERROR response in flight ends
with its second cycle (interface, "Commands and wait states").

The source is the 3.1 copy with ``eco/pmud_powerup.patch`` (``make
power-powerup-source``), which changes ``pmud_ahb.sv``, the bench and the
copy's bench runs, equal in 2.4 and 3.2 (``make
power-powerup-source-check``). It is laid out anew by the 3.0 flow at the
1.0 outline, with the pins, macro places and grid of 3.0, in
``build/pmud_power_powerup`` (``make power-powerup-spares``), and signed off
as ``pmud-power-powerup`` (run r70), and again from an empty build with the
release bars in run r72. ``make prove-power-powerup`` proves its
gates against the ungated 2.4 copy, and ``make check-gating-power-powerup``
holds them to ``doc/clock_gates_powerup.tsv`` (run r70).

.. image:: pmud_power_powerup_layout.png
   :width: 420

The picture (``make power-powerup-doc-image``) is the routed and spared 3.2
layout.

.. list-table::
   :header-rows: 1

   * - Figure (run r70)
     - 3.2
     - 3.1 (run r64)
   * - setup at SS, hold at FF
     - +26.2 ps, +12.0 ps
     - +12.9 ps, +14.5 ps
   * - power over the second slot's burst (goal at most 60.5 mW)
     - 58.23 mW
     - 59.27 mW
   * - static IR drop over the burst
     - 1.83% on VDD and 1.59% on VSS
     - 1.98% on VDD and 1.63% on VSS
   * - placed cells, spares
     - 93,781 with 1,648 spares in 103 groups
     - 94,770 with 1,616 spares in 101 groups
   * - scan chains
     - 22 of 556 and 4 of 557 on ``clk``, 2 of 170 on ``hclk``
     - the same
   * - clock gates
     - 90, each equal to its plan in the six cases
     - the same
   * - mutants (all, control)
     - 100% (93.3% by the design's own bench), 95.0%
     - the same

The routed layout timed at +32.9 ps before downsizing, over the flow's 15 ps
floor, so the downsizing stage resized cells this time (5,870 kept), which
3.1 skipped; the lower power and drop come with it. The whole-run power
(``make power-breakdown``) was not measured on 3.2.

Release 2.4
-----------

Release 2.4 is release 2.3 with the mend of review Q7 (see `Release 3.2`_),
from the same patch on the 2.3 copy (``make powerup-source``), laid out anew
by the 2.0 flow with the grid of 2.2 in ``build/pmud_compact_powerup``
(``make powerup-compact-spares``) and signed off as ``pmud-compact-powerup``
(run r69), and again from an empty build with the release bars in run r72.
``make bench-powerup-fault`` shows the power-up failing on the
2.3 RTL from random starts and passing on 2.4 (run r68).

.. list-table::
   :header-rows: 1

   * - Figure (run r69)
     - 2.4
     - 2.3 (run r63)
   * - setup at SS, hold at FF
     - +24.6 ps, +12.7 ps
     - +7.2 ps, +14.7 ps
   * - power and static drop over a burst at the rated throughput
     - 83.13 mW; 1.59% on VDD and 1.57% on VSS
     - 83.19 mW; 1.62% on VDD and 1.54% on VSS
   * - placed cells, spares
     - 91,783 with 1,248 spares
     - 92,522 with 1,216 spares
   * - scan chains
     - 22 of 556 and 4 of 557 on ``clk``, 2 of 170 on ``hclk``
     - the same
   * - mutants (all, control)
     - 100% (93.3% by the design's own bench), 100%
     - 100% (93.3%), 95.0%

The burst of 2.4 and 3.2 is 15,880 to 19,760 ns of the workload run, as the
bench now reads the registers at power-up before the program starts.

Release 3.1
-----------

Release 3.1 is release 3.0 with the mend of review Q6: the AHB-Lite slave's
record of an open data phase has no reset, so a compute reset that overlaps
the fabric reset, in either order, no longer clears it. A master that is not
reset with ``hresetn`` and holds a data phase through both resets gets ERROR
after them, as with the fabric reset alone, an ERROR response ends with its
second cycle, and a write whose address phase is taken in the reset is
carried out after it (interface, "Commands and wait states"). The record
takes its start value at power-up at an ``hclk`` edge where the bus shows
HREADY high while ``hresetn`` is low, which a bus whose HREADY is this
slave's own never gives (review Q7 under `Known faults`_, which release 3.2
mends).

The source is the 3.0 copy with ``eco/pmud_resets.patch`` (``make
power-resets-source``), which changes ``pmud_ahb.sv``, the bench, the model's
``hreset`` case and its files, equal in 2.3 and 3.1 (``make
power-resets-source-check``). It is laid out anew by the 3.0 flow at the
1.0 outline, with the pins, macro places and grid of 3.0, in
``build/pmud_power_resets`` (``make power-resets-spares``), and signed off as
``pmud-power-resets`` (run r64), and again from an empty build with the
release bars in run r66. ``make prove-power-resets`` proves its gates
against the ungated 2.3 copy, and ``make check-gating-power-resets`` holds
them to ``doc/clock_gates_resets.tsv`` (run r62).

.. image:: pmud_power_resets_layout.png
   :width: 420

The picture (``make power-resets-doc-image``) is the routed and spared 3.1
layout.

.. list-table::
   :header-rows: 1

   * - Figure (run r64)
     - 3.1
     - 3.0 (run r59)
   * - setup at SS, hold at FF
     - +12.9 ps (``bs_data[245]`` into the capture register), +14.5 ps
     - +13.5 ps, +12.3 ps
   * - power over the second slot's burst (goal at most 60.5 mW)
     - 59.27 mW
     - 58.79 mW
   * - static IR drop over the burst
     - 1.98% on VDD and 1.63% on VSS
     - 1.88% on VDD and 1.68% on VSS
   * - placed cells, spares
     - 94,770 with 1,616 spares in 101 groups
     - 93,397 with 1,696 spares in 106 groups
   * - scan chains
     - 22 of 556 and 4 of 557 on ``clk``, 2 of 170 on ``hclk``
     - the same
   * - clock gates
     - 90, each equal to its plan in the six cases
     - the same
   * - mutants (all, control)
     - 100% (93.3% by the design's own bench), 95.0%
     - the same

The drop on VDD is 0.02 points under the 2% per rail, and the power 1.2 mW
under its goal; both are the figures of this one layout, which the flow made
without a target on either. The downsizing stage resized no cell, as the
routed layout times at +12.7 ps in the flow's own timing, under its 15 ps
floor. The whole-run power (``make power-breakdown``) was not measured on
3.1.

Release 2.3
-----------

Release 2.3 is release 2.2 with the mend of review Q6 (see `Release 3.1`_),
from the same patch on the 2.2 copy (``make resets-source``), laid out anew
by the 2.0 flow with the grid of 2.2 in ``build/pmud_compact_resets`` (``make
resets-compact-spares``) and signed off as ``pmud-compact-resets`` (run r63),
and again from an empty build with the release bars in run r66.
``make bench-resets-fault`` shows the new rounds of the ``hreset`` case
failing on the 2.2 RTL and passing on 2.3 (run r62).

.. list-table::
   :header-rows: 1

   * - Figure (run r63)
     - 2.3
     - 2.2 (run r58)
   * - setup at SS, hold at FF
     - +7.2 ps, +14.7 ps
     - +20.2 ps, +14.5 ps
   * - power and static drop over a burst at the rated throughput
     - 83.19 mW; 1.62% on VDD and 1.54% on VSS
     - 83.4 mW; 1.62% on VDD and 1.57% on VSS
   * - placed cells, spares
     - 92,522 with 1,216 spares
     - 94,007 with 1,232 spares
   * - scan chains
     - 22 of 556 and 4 of 557 on ``clk``, 2 of 170 on ``hclk``
     - the same
   * - mutants (all, control)
     - 100% (93.3% by the design's own bench), 95.0%
     - the same

The setup margin of 2.3 is 13 ps below 2.2's, on the ``bs_data`` input
budget into the capture register; in the harness with the 2.3 views the
``bs_*`` inputs keep +2.3 ps of setup at SS (run r63).

Release 3.0
-----------

Release 3.0 is the 2.1 function with the mends at the ports of 2.2, laid
out anew at the requirements' outline, with clock gates that cut the power
on the sign-off's workload from 67.3 mW (1.3.1, run r29) to 37.9 mW over the
whole run, and to 58.79 mW over a burst at the rated throughput, the window
that its sign-off now takes (run r59), against a goal of at most 60.5 mW. It
takes 1.3.1's place in the SoC: outline, macro places, pins (names, sides,
order, positions and layers), grid pitches and M9 straps are those of 1.0 to
1.3 (``make compare-lef-power`` and ``make compare-macros-power``), and the
walk-queue fault is fixed as in 2.1. Below M9 the grid adds two VSS straps on
M8 in each mesh pitch, since over a burst the 1.0 grid gave 2.45% on VSS
(run r51).

.. image:: pmud_power_layout.png
   :width: 420

The picture (``make power-doc-image``) is the routed and spared 3.0 layout.

The source is the 2.1 copy with ``eco/pmud_power.patch``, which touches
``rtl/`` only, and then ``eco/pmud_power_ports.patch``, the mends of 2.2 on
the gated sources with the 2.2 bench, cases and model, so those judge 3.0 bit
for bit (``make power-source-check``). It adds 87 clock gates (specification, "Clock
gating (release 3.0)"): one per accumulator, per copy slice, per context
bank of each set and region, per walk job entry and for the entry
registers, two for the control's parameters and tables, and one for each
SRAM clock, whose Liberty charges 1.345 pJ on every edge. That last measure
came from the breakdown of the 1.3 layout (run r44), which put 20.8 mW of the
67.3 on the six free-running macro clock pins. ``make prove-power`` proves
the five gated units equal to the ungated 2.2 copy at every cycle from reset
with each gate modelled as its enable (runs r45 and r50), and ``make
check-gating-power`` holds every gate of the routed netlist to its planned
duty in six cases (runs r46, r53 and r59).

The layout (``make power-spares``, run r47) places each bank gate at its
bank, puts each macro gate with a buffer at its macro's clock pin, and sizes
the gates for their load. The east and south pins take the shapes of the 1.3
abstract, to the database unit. A downsizing stage follows the ECO; it holds
setup at SS over 15 ps and hold at FF over 10 ps, and on the final layout,
which times at +10.0 ps in the flow's own timing, it made no cell smaller.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 (run r59)
     - 3.0 before the mends (run r48)
     - 1.3.1 (r29)
   * - power: sign-off window
     - 58.79 mW over the second slot's burst
     - 37.5 mW over the whole run
     - 67.3 mW over the whole run
   * - power: whole run, bursts, gaps (``make power-breakdown``)
     - 37.9 mW; 59.2 and 24.1 mW
     - 37.7 mW; 59.0 and 24.0 mW
     - 67.6 mW; 84.6 and 56.7 mW
   * - clock, sequential, combinational, macro in the sign-off window
     - 7.9, 14.6, 13.4, 22.9 mW
     - 5.5, 8.2, 5.3, 18.6 mW
     - 9.7, 16.4, 5.4, 35.8 mW
   * - setup at SS, hold at FF
     - +13.5 ps, +12.3 ps
     - +3.4 ps, +13.1 ps
     - +29.5 ps, +11.0 ps
   * - static IR drop
     - 1.88% on VDD and 1.68% on VSS over the burst
     - 1.11% over the whole run
     - 1.49% over the whole run
   * - clock gates, gated flops
     - 90, 11,986
     - 90, 11,986
     - 3, 6,355

The level ``pmud-power`` signed off the working build in run r59, with the
completion on the bus's HREADY (review Q5), and the release run r60 signed it
off again from an empty build; the first 3.0 layout was signed off in runs
r53 and r54 at commit bb5429a. Open: the setup margin over the
input ports is +13.5 ps at the sign-off, under the 15 ps that the flow keeps
(the cause is in run r47).

Release 2.2
-----------

Release 2.2 is the 2.1 function with two mends at the ports, laid out anew in
the compact outline by the 2.0 flow, for an SoC that carries two blocks. It
takes 2.1's place: outline, macro places, pin names, sides and order, and the
M9 supply straps are those of 2.0 and 2.1.

* A ``WITHDRAW`` or fabric reset that the control takes in a swapping start's
  selection cycle, or the cycle after it, no longer ends the commit in the
  status word before the swap. The swap ends it, and ``STATUS`` goes from
  ``commit_pending`` 1 straight to the new bank and slot (specification,
  "Bank selection at a start").
* The AHB-Lite slave stops as soon as ``hresetn`` falls. A data phase open at
  the fall ends with ERROR after the reset and has no effect, and a transfer
  still in its address phase waits and is taken after the reset (interface,
  "Commands and wait states"). The slave carries out a data phase where the
  bus's HREADY is high, so an edge that the bus still shows high after the
  fall acts as one before it (review Q5; the layouts signed off at commit
  bb5429a lacked this, see Known faults).

The copy is the 2.1 copy with ``eco/pmud_ports.patch`` (``make
ports-source``), which also brings the tests of both mends, as more rounds of
the copy's ``commit`` and ``hreset`` cases, since the bench holds twelve runs
at most. ``make bench-ports-fault`` shows both failing on the 2.1 RTL (run
r50). The layout (``make ports-compact-spares``) uses the settings of 2.0
with two more VSS straps on M8 in each mesh pitch and one more strap of each
net on M5 between the pairs (``flow/grid_compact_ports.tcl``): over a burst
at the rated throughput the 2.0 grid gave 2.26% on VDD and 2.88% on VSS on
this netlist (run r51).

.. list-table::
   :header-rows: 1

   * - Figure (run r58)
     - 2.2
     - 2.1 (run r39)
   * - setup at SS, hold at FF
     - +20.2 ps, +14.5 ps
     - +19.9 ps, +14.9 ps
   * - power and static drop
     - 83.4 mW; 1.62% on VDD and 1.57% on VSS over a burst at the rated
       throughput
     - 66.9 mW and 1.82%, mean of the whole workload
   * - placed cells, spares
     - 94,007 with 1,232 spares
     - 91,285 with 1,232 spares
   * - scan chains
     - 22 of 556 and 4 of 557 on ``clk``, 2 of 170 on ``hclk``
     - 26 of 556 or 557 on ``clk``, 2 of 169 on ``hclk``
   * - mutants (all, control)
     - 100% (93.3% by the design's own bench), 95.0%
     - 30 of 30, 18 of 20

The level ``pmud-compact-ports`` signed off the working build in run r58
with every check passed, and ``make ports-compact-own-checks`` passed; the
release run r60 signed it off again from an empty build. The first 2.2
layout, signed off in runs r52 and r54 at commit bb5429a, lacked
the completion on the bus's HREADY (review Q5).

Release 2.1
-----------

Release 2.1 fixes the walk-queue fault (review M7 and W2) in metal and vias
on the routed 2.0 layout, with 7 of its spare cells, as would be done after
tape-out. A PRB start that finds the four walk jobs busy now drops its PRB:
the framer closes it as damaged, it is never combined, its pair stays free,
its UEs get no word, and ``frame_error`` and ``error_overflow`` are set
(specification, "Walk jobs at a start (release 2.1)"). Every other output is
as in 2.0 while no start is dropped (``make prove-walk``, run r37). The base
layers, M1 and V5 to M9 are those of 2.0, so the views under
``views/compact_metal/`` have 2.0's pins, obstructions and port arcs.

.. image:: pmud_compact_metal.png
   :width: 420

The picture (``make compact-metal-image``) shows 78 × 42 µm from the
framer's spare group g043 (top left) to g055 beside ``prb_start`` and
``frame_error`` and g069 beside ``overflow_seen`` (bottom right), with the
rerouted nets in colour.

The RTL of record is the 1.3 copy with ``eco/pmud_walk.patch``, which also
changes the model and the released ``commit`` case (its run-round ``STATUS``
reads may show ``error_overflow``, review W1) and replaces the ``walk`` run
by ``walk_jobs``: the ``walk`` case followed by the cases ``walk_queue``,
``walk_queue_complete`` and ``walk_queue_boundary``, since the bench holds
twelve runs at most. ``make walk-source`` builds the copy and ``make
compact-metal-eco`` the layout into ``build/pmud_compact_metal/``, from
the hand-written table ``eco/compact_walk_map.tsv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run r33)
     - Release 2.1 (runs r38, r39)
   * - Setup at SS, TT, FF
     - +22.0, +101.2, +141.5 ps
     - +19.9, +101.2, +142.1 ps (goal +19.0 ps at SS)
   * - Hold at SS, TT, FF
     - +39.8, +23.3, +14.9 ps
     - +39.8, +23.3, +14.9 ps (goal +11.9 ps at FF)
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - Spares used
     -
     - 7 of 1,232, in groups g043, g055, g069, no flop
   * - Nets rerouted, masks changed
     -
     - 16, on M2 to M5 and V1 to V4
   * - Slack through the patch
     -
     - setup +143 ps or more, hold +51 ps or more
   * - IR drop, power
     - 1.82%, 66.9 mW
     - 1.82%, 66.9 mW
   * - Mutants (all, control), lines, branches
     -
     - 30 of 30, 18 of 20, 99.5%, 99.0%

Setup at SS fell 2.1 ps against 2.0 on the same input path, because the
register that the input budgets count from changed. The rerouted wires added
up to 0.25 fF to clock nets beside them, which raised the mean clock arrival
by 3.65 fs, past the midpoint of two registers whose late arrivals lie
2.12 ps apart. No path through the patch is near it (run r39). The two
control survivors are ``job_floor``'s reset stuck at its own reset value and
the sequence ``n_cs`` write, which ``make prove-ncs-mutant-walk`` proves on
the 2.1 control with PRB starts in consecutive cycles allowed (run r43).

Release 2.0.1
-------------

Release 2.0.1 (commit aa515ba) changes no layout, RTL, constraint or figure
of 2.0. It corrects the hand-off: the README is cut back to what integration
needs, with the release sections, run history and make targets moved into
these notes; the integration notes give the two-copy figures of the 2.0
outline beside those of 1.0 (``make mirror-figures``), which showed that 1.0
side by side needs a step of 216.0 µm rather than the 172.8 µm given before;
and CI runs its steps in pinned lanes side by side. The local CI run r41 on
commit aa515ba, from a clean clone with an empty HOME, passed 23 steps in
10.7 minutes beside the release run; an earlier run of the 19 steps of
2.0 took 8.6 minutes on a quiet machine and 19.9 minutes in sequence.

Release 2.0
-----------

Release 2.0 is a derivative for an SoC that carries two of these blocks: the
function of release 1.3, resynthesized and laid out again on new base layers
in an outline sized at 62% starting utilization instead of 53%
(specification, "Derivative: the compact outline (release 2.0)"). The die is
159.408 × 206.010 µm (32,840 µm², 14.2% less). That outline is the
derivative's own target, held by ``signoff/pmud_compact.limits.toml``. The
requirements' 53% outline stays the target of releases 1.0 to 1.3, which
keep it and stay released. Every other target of ``pmud`` holds unchanged.

.. image:: pmud_compact_layout.png
   :width: 260

The UE tables stand flush with the east edge, with the result flops and the
AHB slave between them, and the east pins keep the 1.0 order, on M6 in front
of the tables. ``make compact-place`` and the later ``compact-`` targets
build it into ``build/pmud_compact/`` with ``flow/settings_compact.tcl`` and
the stage scripts of 1.0, and the spares of the 1.2 rules go onto the routed
layout last. The views are under ``views/compact/``, and the integration
notes say what changes for the SoC.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.3 (run r29)
     - Release 2.0 (runs r32, r33)
   * - Die
     - 1.3: 38,250 to 38,300 µm² (53% start); 2.0: 32,800 to 32,880 µm²
       (62% start)
     - 38,276 µm², 172.044 × 222.480 µm
     - 32,840 µm², 159.408 × 206.010 µm
   * - Core
     -
     - 36,591 µm²
     - 31,280 µm²
   * - Utilization (cells and macros over the core)
     -
     - 61.7%
     - 71.3%
   * - Cell density of the rows beside the macros
     - about 70% a region at global placement
     - 51.4%, regions up to 66.4%
     - 63.6%, regions up to 70.1% (at global placement up to 63.1%)
   * - Cells with spares, without
     - about 50,000 (estimate); 100,000 locked bar
     - 92,453 and 90,821 (1,632 spares)
     - 91,285 and 90,053 (1,232 spares)
   * - Wire length, vias
     -
     - 649.5 mm, 892,847
     - 605.0 mm, 875,384
   * - Global-route overflow
     - none before detailed routing
     - none (1.0 layout)
     - none; 0 on every layer in the trial (run r32)
   * - Setup at SS, TT, FF
     - 813.8 ps period
     - +29.5, +112.5, +147.6 ps
     - +22.0, +101.2, +141.5 ps
   * - Hold at SS, TT, FF
     -
     - +36.4, +21.9, +11.0 ps
     - +39.8, +23.3, +14.9 ps
   * - Power (workload)
     -
     - 67.3 mW
     - 66.9 mW
   * - Static IR drop
     - 2% per rail
     - 1.49%
     - 1.82% (estimated 1.76% from the placed layout)
   * - SLVT share
     - at most 32%
     - 5.6%
     - 4.2%
   * - DRC
     - no class of error beyond a stock block's
     - 0 beyond stock, 0 router
     - 0 beyond stock, 0 router

Release 1.3.1
-------------

Release 1.3.1 changes no layout. It closes what release 1.3 left argued
rather than shown, on commit c7521b5:

* ``make prove-survivors`` proves that the three survivors of 1.3 change no
  output, unbounded from reset, each beside a variant that must fail (run
  r30). The one input assumption is held by ``pmud_start_error_check``, an
  extra bench of ``pmud-metal``.
* The case ``walk_queue`` (``make bench-walk-queue``, run r31) shows the
  walk-queue fault listed under `Known faults`_ on the 1.3 copy. It stays in
  as a listed miss, and the interface states the outcome.
* The lock now holds the bench of 1.3 (``tb/``, the cases of 1.3,
  ``design.json``, the copy script and both release patches) and the limits
  of the derivative. The open-items list is ``tb/pending``, locked with a
  single ``*`` row. New tests stand in new folders under ``tests/cases/``.

The checks that close it passed on that commit in the working build:
``signoff run signoff/pmud_metal.toml --only design,bench,mutants`` after
``make metal-source`` (3 passed; the two control survivors left are the
``rec_mode`` reset and the sequence ``n_cs`` write, both proved), ``signoff
run signoff/pmud.toml --only lock,design,bench,coverage,mutants`` (5 passed)
and ``make prove-survivors`` (all three proved, every variant failed; the
``rec_mode`` variant at step 21 in this run, at step 25 in run r30, as the
solver's counterexample may differ in length from run to run).

Release 1.3
-----------

Release 1.3 fixes the bank selection of a PRB start in metal and vias on the
routed 1.2 layout, the block's first metal-only change (specification, "Bank
selection at a start (release 1.3)" and "Metal-only changes"). The change is
``eco/pmud_metal.patch`` on the 1.1 copy (``make metal-source``): one
register and four terms in ``pmud_control``, with the model rule, a bench
case in the ``commit`` run and a command-order assertion. The edit of the
routed 1.2 netlist is written by hand in ``eco/metal_map.tsv``. ``make
metal-netlist-equiv`` proves it equal to the resynthesized 1.3 netlist
before any layout step, and ``make metal-eco`` applies it to the 1.2
database, routing only the changed nets with every other wire held.
``signoff/pmud_metal.toml`` signs the result off against the 1.2 layout, with
``base_layers`` frozen. The views of 1.3 are under ``views/metal/``. The
release run r29 on commit 97b7976 gave **SIGNOFF PASS** for ``pmud-metal``
with ``--release`` (32 passed, nothing open), and its own checks passed.

.. image:: pmud_metal.png
   :width: 350

The picture (``make metal-image``) shows 35 × 24 µm around the swap logic:
the used spares in red (group g067 near the top, one inverter of g073 at the
lower right), other spares in blue, and the rerouted wires on M2 (blue), M3
(green), M4 (yellow) and M5 (violet). ``doc/spare_use.rst`` lists each used
spare's pins and what every group has left.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.2 (r22, r24)
     - Release 1.3 (r27, r28, r29)
   * - Spares used
     - within the groups near the swap logic
     - none
     - 11 of 1,632: the flop, 2 INV, 2 NAND2, 2 NOR2, XOR2, AOI22 and OAI22
       of g067 and one INV of g073 (``eco/metal_map.tsv``); 1,621 left
   * - Cells
     - none added, moved, resized or removed
     - 92,453 placed
     - 92,453 placed; 0 added, moved, resized or removed
   * - Base layers
     - those of 1.2
     - not applicable
     - the digest equals 1.2's; ``[frozen]`` base_layers kept
   * - Nets rerouted
     - at most the table's 23
     - not applicable
     - 23, on M2 to M5 and vias V1 to V4; V5 to M9 kept
   * - Compute clock
     - 813.8 ps at SS, hold at FF; at least +26.5 and +8.0 ps (1.3 goals)
     - setup +29.5 ps, hold +11.0 ps
     - setup +29.5 ps, hold +11.0 ps; through the patch at least +106.5 ps
       setup at SS and +18.8 ps hold at FF (stage timing)
   * - Bench
     - every word and ``STATUS`` against the model, the new case included
     - 12 runs
     - 12 runs, ``commit`` with 15 withdraw rounds; ``prb_cycles`` 128,
       ``latency_cycles`` 18
   * - Proof
     - bank selection unbounded from reset, consecutive starts allowed
     - fails (known fault)
     - ``make prove-bank-selection`` passes

Release 1.2
-----------

Release 1.2 adds 102 groups of spare cells (1,632 cells, 194.8 µm²) to the
routed 1.1 layout, so that the next change of function can be made in metal
alone (specification, "Spare cells (release 1.2)" and "Metal-only changes";
``doc/spare_map.rst`` with its picture). ``make spares`` places them on free
sites with every 1.1 cell locked, and ``signoff/pmud_spares.toml`` signs the
result off against the 1.1 layout. The views of 1.2 are under
``views/spares/``, and ``make harness`` and ``make views-top`` pass on them
(run r23). The release run r24 on commit acb3b07 gave **SIGNOFF PASS** for
``pmud-spares`` with ``--release`` (32 passed, nothing open), the spare
checks among the own checks passed, and the figures equal r22's.

.. image:: pmud_spares.png
   :width: 200

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.1 (r17)
     - Release 1.2 (r22, r24)
   * - Cells
     - 100,000 locked bar
     - 90,821 placed
     - 92,453 placed, 90,821 without the spares
   * - Utilization of the core's free area
     - none
     - 61.14%
     - 61.67% (61.14% without the spares)
   * - Compute clock
     - 813.8 ps at SS, hold at FF; at least +26.8 and +9.2 ps (1.2 goals)
     - setup +29.8 ps, hold +12.2 ps
     - setup +29.5 ps, hold +11.0 ps
   * - Frozen against 1.1
     - ports, pins, pin order, outline, placement, clock tree, logic and
       netlist kept except ``spare_*``; no cell moved, resized or removed
     - not applicable
     - kept; 1,632 cells added, 0 removed, moved or resized, 356 nets
       rerouted
   * - Spares' leakage and power
     - none
     - 67.291 mW
     - 67.294 mW; spares 0.89 µW at TT, 8.6 µW at SS (``make
       spare-leakage``)
   * - Spare distance
     - every site within 15 µm of a group, six groups within 5 µm of their
       registers
     - not applicable
     - 14.74 µm at most; 0.52 to 0.95 µm (run r20)

Release 1.1.1
-------------

Release 1.1.1 corrects the hand-off of 1.0.1 and 1.1 without touching the
RTL, the constraints or either layout (review table, "Release 1.1.1"). The
Liberty views now carry the block's derates on their clock-to-output arcs,
and ``make harness`` and ``make views-top`` fail where a port group reads
more than 5 ps better in the views than in flat timing (run r18: inputs
within 1.7 ps, outputs 3 to 19 ps more pessimistic, on 1.0 and 1.1). The
views' headers name the target that wrote them. The sequence ``n_cs`` mutant
is argued equivalent, with a proof on the control (``make
prove-ncs-mutant``, run r19), which also found an open bank-alternation case
(review R3). ``pmud-eco`` plants four faults of its own (run r21). The base
layers of every release are held by a digest (``views/*.base``,
``views/eco/pmud.base``).

The release run r24 on commit acb3b07 signed off 1.0.1 and 1.1.1 from an
empty build with ``--release``: **SIGNOFF PASS** for ``pmud`` (31 passed)
and ``pmud-eco`` (32 passed, its four faults caught), nothing open, the own
checks passed on both layouts, and the figures equal to r17's (run record
r24).

Release 1.1
-----------

Release 1.1 puts the noise reference of each decision into bits 30:16 of the
result word, as a 5-bit exponent over a 10-bit mantissa, and takes subset 0's
noise sum for a UE with every hypothesis masked (specification, "Noise
reference field (release 1.1)"). It is an ECO on the routed 1.0 database
(specification, "ECO on the layout"): ``eco/pmud_eco.patch`` changes the
decision's RTL, the model and the cases in a copy (``make eco-source``), and
``make eco-layout`` adds the new logic to the 1.0 layout with every 1.0 cell
in place. ``signoff/pmud_eco.toml`` signs it off with the same limits, a
``[frozen]`` table against the 1.0 layout and its own goals. ``make signoff``
rebuilds and signs off both. The hand-off views of 1.1 are under
``views/eco/`` (``make eco-views``, ``make eco-update-views``).

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.0 (r13)
     - Release 1.1 (r17)
   * - Compute clock
     - 813.8 ps at SS, hold at FF
     - setup +39.6 ps, hold +12.6 ps
     - setup +29.8 ps, hold +12.2 ps (estimates on macro paths, as
       for 1.0)
   * - PRB rate, latency
     - 128 cycles, latency at most 20 cycles (ECO goals)
     - 128, 18
     - 128, 18
   * - Frozen against 1.0
     - ports, pins, pin order, outline, placement, clock tree kept; no cell
       moved or resized, at most 15 removed (ECO goals)
     - not applicable
     - kept; 430 cells added, 15 removed, 0 moved, 0 resized,
       688 nets rerouted
   * - Size
     - 100,000 locked bar
     - 90,406 placed
     - 90,821 placed
   * - SLVT
     - at most 32%
     - 5.6%
     - 5.7%
   * - Static IR drop, power
     - 2% per rail
     - 1.49%, 67.3 mW
     - 1.49%, 67.3 mW
   * - Clock tree
     - port registers within 40.7 ps of the mean arrival
     - port skew 8.0 ps, slew 16.0 ps
     - port skew 7.7 ps, slew 21.4 ps
   * - Scan
     - at most 600 flops a chain, balance of one, or of 16 after an ECO
     - 553 to 554 on ``clk``
     - 553 to 569 on ``clk``, all shift (``make eco-own-checks``)
   * - Result ports
     - ``res_*`` within their budget
     - +190.7 ps
     - +190.7 ps (stage table of the ECO layout, run r16)
   * - DRC
     - no class of error beyond a stock block's
     - 0 beyond stock rules on 83 of 414 windows
     - 0 beyond stock rules on 83 of 414 windows; 0 router violations

The ECO's run record is r16 (cells and nets touched, slack before and after,
the decision's stages, what failed on the way). The field itself rests on
the bench's ``noise`` case of the copy, which sweeps the noise level and
count so that every field bit rises and falls, and on the model's tests for R
above 2^30, which no bench input reaches (run r14).

Release 1.0.1
-------------

Corrections from the review of the release 1.0 hand-off (review table,
"Release 1.0.1"). The RTL, the constraints and the layout scripts are those
of 1.0, and run r17 rebuilt the same layout byte for byte, so the figures
of `Release 1.0`_ hold.

* ``make views`` writes under the build folder only. ``make update-views``
  copies the LEF and Liberty into ``views/`` for a commit, so the sign-off's
  rebuilt check compares the committed views with the built ones. After r17,
  ``git status`` showed ``views/`` unchanged (run record r17).
* The stage table puts delay and budget on one basis, the data path after
  clock-to-Q without derate against the 580 ps stage budget. Four ``clk``
  stages are over by 3.0 to 19.6 ps, within the specification's 40 ps for
  routing growth (``doc/stage_table.rst``).
* Assertions bound into the RTL check that every PRB's record is final and
  stable from before its first energy until the decision latches it (8
  cycles of margin at least, in the ``walk`` run), and give three surviving
  mutants a design-intent check. The sign-off's design check refuses a
  ``bind`` in the main bench, so they run in an extra bench of the sign-off
  (counted for coverage and mutants) and in the own check ``make
  check-assertions``, which the fault ``deal_late`` (the deal ten cycles
  late) fails. With them 30 of 30 drawn mutants are caught (run r15). The
  sequence ``n_cs`` mutant still survives the control draw, and at a release
  the extra bench is not counted. Run r19 proves it equivalent at the
  control's outputs unless two PRB starts come in consecutive cycles.
* The compute-clock row of the 1.0 table marks the slack as an estimate
  where a path touches an SRAM macro, with the slack of the paths that touch
  none beside it.
* ``make harness`` places the block from ``views/pmud.lef`` in a small top
  with a flop on every signal pin, routes it on M1 to M7 and times it with
  each corner's Liberty against flat timing of the same ports
  (``doc/integration.rst``, "Top-level harness").

Release 1.0
-----------

.. image:: pmud_layout.png
   :width: 280

The picture is the routed 1.0 layout (``make doc-image``). Against the
requirements' targets it gave:

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured (run r13, commit 2dab768; rebuilt unchanged by r17)
   * - Compute clock
     - 1.2288 GHz (813.8 ps) at SS, hold at FF
     - setup +39.6 ps at SS, hold +12.6 ps at FF, both modes, every corner
       (sign-off slack check), estimates where a path starts or ends at one of
       the six SRAM macros, whose timing views are typical only, with a
       doubled derate. Paths that touch no macro: setup +32.0 ps at SS, hold
       +11.3 ps at FF, function mode, in the layout tool's timing with the
       extracted SPEF (``make macro-free-slack`` on the release build of run
       r13, commit 2dab768, one session a corner, macro paths put in groups
       of their own by ``group_path``). Macro paths there: +134.6 ps and
       +15.6 ps.
   * - Fabric clock
     - 400 MHz, asynchronous
     - met; 163 crossings bounded and listed
   * - PRB rate
     - one PRB every 128 cycles, never stalls
     - ``prb_cycles`` 128, ``bs_ready`` never low outside resets (bench
       ``workload``)
   * - Latency
     - first UE word within 20 cycles of the last vector read
     - ``latency_cycles`` 18 (bench ``workload``)
   * - Bit-exact results
     - against the model
     - every word of twelve bench runs, on RTL and both netlists, with SRAM
       models that drive an unknown word on a disabled cycle
   * - Size
     - about 50,000 placed cells (estimate); 100,000 locked bar
     - 73,606 synthesized, 90,406 placed at ``LANES`` = 1
   * - SLVT
     - at most 32% of cells
     - 5.6% (5,102 of 90,406)
   * - Outline
     - die of 38,250 to 38,300 µm², frozen with the RTL
     - 38,276 µm² (172.044 × 222.480 µm); 61.0% utilization after the ECO
   * - Placement
     - within −41 ps with ideal clocks
     - −25.6 ps (the flow's placement report of the same layout)
   * - Clock tree
     - port registers within 40.7 ps of the mean arrival
     - port skew 8.0 ps, clock skew 25.6 ps, clock slew 16.0 ps
   * - Static IR drop
     - 2% per rail
     - 1.49% worst rail, 67.3 mW
   * - Scan
     - chains per domain of at most about 600 flops
     - 26 chains of 553 to 554 on ``clk``, 2 of 169 on ``hclk``, all shift
   * - DRC
     - no class of error beyond a stock block's
     - 0 markers outside the stock rules on 83 of 414 windows; 0 router
       violations

Closed after run r10: placement is back to −25.6 ps with ideal clocks (−96.3
ps in r10), the broadcast shift and beam registers are copied per consumer
group, the outline is frozen, the result flops and the AHB slave stand in the
strip east of the UE tables, the SRAM models follow the kit's, and the
hand-off views are built, committed and held equal by the sign-off.

RTL freeze: the 1.0 RTL is frozen at the commit that widened the scan ports to
28 chains ("Scan: 28 chains so that none holds more than 600 flops"). Any
later RTL change needs a reason from a report, the review table or a failing
test, stated in its commit. Four changes have been made since: a STATUS read
in the cycle that a commit ends shows ``commit_pending`` clear (bench case
``status``), the context's free-shift rank is a balanced sum with a table
modulo and is registered a cycle before the deal (placement report), and the
per-carrier shift and the beam index are copied per consumer group
(broadcast-register report).

The hand-off views are built from the signed-off routed database by
``make views`` (``make signoff`` builds them first):

.. list-table::
   :header-rows: 1

   * - View
     - Where
   * - LEF abstract (``pmud.lef``)
     - ``views/``, committed, and ``build/pmud/views/``
   * - Liberty at SS and FF (``pmud_ss.lib``, ``pmud_ff.lib``), each written
       in a session of its own and without the inputs' driving cell
     - ``views/``, committed, and ``build/pmud/views/``
   * - GDS, routed netlist, SPEF, and the SDC of each mode
     - ``build/pmud/views/`` only

The sign-off holds the committed LEF and Liberty equal to the ones just
built. ``make views-report`` reads them as an integrator would, and
``doc/integration.rst`` gives its figures. The worst path of each pipeline
stage (``doc/stage_table.rst``) and the list of copied registers
(``doc/cloned_registers.rst``) come from the same routed database.

Known faults
------------

* Review Q1, releases 1.0.1 to 2.1: a ``WITHDRAW`` or fabric reset that the
  control takes in a swapping start's selection cycle, or the cycle after
  it, ends the commit in the status word at once, and the start swaps two
  cycles later. ``STATUS`` reads ``commit_pending`` 0 with the old bank and
  slot, then the new bank and slot; the swap stands, and software that takes
  the first read with ``commit_pending`` 0 as the outcome concludes that the
  table was withdrawn. The 2.2 bench's ``commit`` run fails on the 2.1 and
  1.3 RTL in the rounds that put the withdraw one and two cycles before the
  swap (run r50). Releases 2.2 and 3.0 fix it.
* Review Q2, releases 1.0.1 to 2.1: ``ahb_hreadyout`` stays high for the
  first two ``hclk`` edges after ``hresetn`` falls, so a master that is not
  reset with ``hresetn`` can have an address phase taken there, and the
  reset then clears the record of the open data phase. After the reset the
  slave ends whatever data phase the master still holds with OKAY, though
  nothing was written or sent: a parameter write, ``COMMIT``, ``WITHDRAW``,
  ``STATUS_CLEAR`` or a table word is lost. The 2.2 bench's ``hreset`` run
  fails on the 2.1 and 1.3 RTL (run r50). Releases 2.2 and 3.0 fix it.
* Review Q5, the layouts of 2.2 and 3.0 signed off at commit bb5429a (runs
  r52 to r54): the slave stopped with its own state as soon as ``hresetn``
  fell, while ``ahb_hreadyout`` reached the port 0.52 ns later at SS. At an
  ``hclk`` edge in between, the master saw a data phase end that the slave
  did not carry out; the second cycle of an ERROR then stayed pending through
  the reset, and a read taken at that edge ended with ERROR after it. The
  copies' ``hreset`` run fails on that RTL (run r57). The layouts of runs r58
  and r59, at the same release numbers, fix it.
* Review Q6, releases 2.2 and 3.0: when a compute reset overlaps the fabric
  reset, the AHB-Lite slave clears its record of the open data phase at
  every ``hclk`` edge at which both resets are seen on ``hclk``. A master
  that is not reset with ``hresetn`` and holds a data phase through both
  resets then gets OKAY after them for a write that was not carried out, or
  OKAY at the end of an ERROR response, and a write whose address phase is
  taken in the reset (behind another slave's data phase) ends with OKAY and
  is lost. The 2.3 bench's ``hreset`` run fails on the 2.2 RTL in each kind
  of round with both resets (``make bench-resets-fault``, run r62).
  Releases 2.3 and 3.1 fix it.
* Review Q7, releases 2.3 and 3.1: the AHB-Lite slave's record of the data
  phase has no reset and takes its start value at an ``hclk`` edge where the
  bus shows HREADY high while the slave is in reset. On a bus where
  ``ahb_hready`` is this slave's own ``ahb_hreadyout``, which is low in
  reset, no such edge comes, and after power-up the slave answers from
  whatever the record held: an ERROR that ends an IDLE, wait states with no
  transfer open, a register written with the master's leftover write data,
  or a command that nobody wrote. The same holds on a bus whose interconnect
  shows this slave's ``ahb_hreadyout`` while it is in reset. The 2.4 bench's
  power-up fails on the 2.3 RTL from the all-ones start and from 9 of 16
  random starts in each order of release (``make bench-powerup-fault``, run
  r68), and the four-state reset check on the bus with this slave alone
  finds ``ahb_hresp`` and ``ahb_hreadyout`` unknown after the reset on the
  2.3 netlist. Releases 2.4 and 3.2 fix it.
* Review R3, releases 1.0 to 1.2: a ``WITHDRAW`` or fabric reset that ends
  an armed commit within two cycles before a run of one-beat PRBs (beam-0
  beats of different PRBs in consecutive cycles) makes the second start swap
  back to a bank that no commit armed. With such PRBs in consecutive cycles
  every later start swaps again, ``STATUS`` can show one bank under the other
  slot's number, and a commit taken during the run ends at once without its
  sequence table. Normal traffic, where a PRB is 128 beats, never meets it.
  Release 1.3 fixes it: such a start does not swap, and its PRB is damaged
  (``frame_error``, no word). ``make bench-known-fault`` shows the fault on
  the 1.2 RTL (run r25).
* Review M7, releases 1.0 to 1.3 and the derivative 2.0, which has the 1.3
  RTL: a PRB start that finds the UE context's four walk jobs busy is
  dropped. Each start holds a job until its table walk ends, so only a run
  of PRBs cut short by the next start fills the queue. With one-beat PRBs in
  consecutive cycles the fifth start can be the first dropped. A damaged PRB whose start was dropped gets no error word for
  its UEs and ``error_overflow`` stays clear, against the interface's rule
  that every UE of a damaged PRB gets an error word. ``frame_error`` is set
  as for any damaged PRB. The case ``walk_queue`` (``make bench-walk-queue``,
  run r31) shows it on the 1.3 copy: of 12 starts 4 were dropped, and
  damaged PRB 10 got 0 error words for its 3 UEs with ``error_overflow`` 0,
  while damaged PRB 20, started on an idle queue, got all 3. The 1.0 and 1.1
  RTL give the same figures. A complete PRB whose start was dropped is worse
  off (review W2): it is still combined under its pair, which no job holds,
  so a later PRB of that pair can load the set first and get words computed
  from the dropped PRB's energies. The case ``walk_queue_complete`` shows it
  on the 2.0 RTL (run r35). Both cases stay in as listed misses of 1.0 to
  1.3 and 2.0. Release 2.1 fixes the fault on the 2.0 layout (see `Release
  2.1`_).

* Review Q3, releases 1.0.1 to 2.1: their sign-offs took the static drop at
  the mean power of the whole workload, which is idle between slots for more
  than half of its cycles. Over a burst at the rated throughput (the second
  slot, 15,760 to 19,640 ns) the 1.3.1 layout has 2.76% on VSS (19.3 mV at
  84.1 mW; VDD 1.79%) and the 2.1 layout 2.82% on VSS (19.8 mV) and 2.38% on
  VDD (16.6 mV) at 83.1 mW, over the 2% per rail (run r55, a measurement with
  the sign-off's power and drop checks, not a sign-off). 1.0.1 to 1.2 share
  1.3.1's grid and placement and 2.0 is 2.1's layout; they were not
  measured. Releases 2.2 and 3.0 add VSS straps on M8, and 2.2 a strap of
  each net on M5, and are signed off over the burst (runs r51 to r54).

Open items
----------

Open, and written down in the records r13, r16 and r17: DRC ran on a sample
of 83 of the die's 414 windows, the SRAMs are black boxes at their LEF pins
with typical timing views only, LVS traces metal only, and 1,058 of 46,223
compare points of the RTL-to-netlist check (1,063 of 46,403 in 1.1) rest on
random cycles. Four mutants survive the main bench, which alone counts at a
release. The bound checks of the extra bench catch two of them (run r15).
The sequence ``n_cs`` mutant can't be seen at the ports in any traffic
without PRB starts in consecutive cycles, which ``make prove-ncs-mutant``
proves at the control's outputs (run r19). Only one-beat PRBs give starts in
consecutive cycles, and there the design itself departs from the interface:
when a withdraw or a fabric reset ends an armed commit just before such a
run, every start of the run swaps the banks, and a commit taken during it
ends at once without its sequence table. The 1.0 RTL is unchanged, and
release 1.3 fixes the fault in metal (see `Known faults`_). On 1.3 the
release run r29 named one more control survivor, the reset of ``rec_mode``
in ``pmud_context`` held off. ``make prove-survivors`` proves that it changes
no result word, together with the two survivors of the 1.3 patch, the reset
of ``swap_before`` dropped and ``stale_start`` dropped from the set of
``frame_error_seen`` (run r30). The mode of a record that missed its reset
differs at the context's port only while the record is not valid. The proof
of the ``frame_error_seen`` survivor assumes that a start in the cycle after
another start comes with ``frame_error``, which the proof shows on the
framer and a new extra bench of ``pmud-metal`` (``pmud_start_error_check``)
holds. No
bench input reaches a noise reference of 2^30 or more, which the model's
tests alone cover (run r14).

Release runs
------------

Run r72 built every level from an empty build in a clean clone of commit
36dc44a and signed off releases 2.4 and 3.2 with the release bars: **SIGNOFF
PASS** with nothing open for ``pmud-compact-powerup`` and
``pmud-power-powerup``, each with 31 checks passed and its figures within
tolerance of the records of runs r69 and r70, and the own checks of both
passed. Every committed view, base digest, feed-point file and count file of
the twelve levels equalled the one just built, the 2.4 and 3.2 layouts
equalled the working build's, and ``git status`` was clean after it. It took
84 minutes.

Run r66 built every level from an empty build in a clean clone of commit
ad8a4c5 and signed off releases 2.3 and 3.1 with the release bars: **SIGNOFF
PASS** with nothing open for ``pmud-compact-resets`` and
``pmud-power-resets``, each with 31 checks passed and its figures within
tolerance of the records of runs r63 and r64, and the own checks of both
passed. Every committed view, base digest, feed-point file and count file of
the ten levels equalled the one just built, the 2.3 and 3.1 layouts equalled
the working build's, and ``git status`` was clean after it. It took 64
minutes.

Run r60 built every level from an empty build in a clean clone of commit
1d7aa45 and signed off releases 2.2 and 3.0 with the release bars: **SIGNOFF
PASS** with nothing open for ``pmud-compact-ports`` and ``pmud-power``, each
with 31 checks passed and its figures within tolerance of the records of
runs r58 and r59, and the own checks of both passed. Every committed view,
base digest, feed-point file and count file of the eight levels equalled the
one just built, and ``git status`` was clean after it. It took 88 minutes.

Run r54 built every level from an empty build in a clean clone of commit
bb5429a, whose 2.2 and 3.0 layouts lacked the completion on the bus's HREADY
(review Q5), and signed off releases 2.2 and 3.0 with the release bars: **SIGNOFF
PASS** with nothing open for ``pmud-compact-ports`` and ``pmud-power``, each
with 31 checks passed and its figures within tolerance of the records of
runs r52 and r53, and the own checks of both passed. Every committed view,
base digest, feed-point file and count file of the eight levels equalled the
one just built, so the layouts of 1.0.1 to 2.1 are those that run r40 signed
off, and their sign-offs were not repeated. ``git status`` was clean after
it. It took 85 minutes.

Run r40 (``make signoff`` with ``--release`` from an empty build on commit
9cdc23c) signed off all six levels, 1.0.1 to 1.3.1, 2.0 and 2.1, with
nothing open, and the own checks passed on every layout. Every routed DEF and
netlist equalled the working build's, and every committed view and digest
the one just built. It took 194 minutes.

Run r34 (``make signoff`` with ``--release`` from an empty build on commit
c7521b5, which is release 1.3.1 and 2.0) rebuilt all five levels and ended
in **SIGNOFF PASS** with nothing open for ``pmud``, ``pmud-eco``,
``pmud-spares``, ``pmud-metal`` and ``pmud-compact``. The own checks passed
on all five layouts, the 1.0 to 1.3 layouts came out byte for byte equal to
those of run r29, every committed view and base digest matched the built
one, and ``git status`` was clean after it.

Release 2.0, the compact derivative of 1.3 (see `Release 2.0`_), was signed
off at its own level ``pmud-compact`` in run r33 (``signoff run
signoff/pmud_compact.toml --record`` on commit 1c2a4ca): **SIGNOFF PASS**
with 30 checks passed (setup +22.0 ps, hold +14.9 ps, IR drop 1.82%, die
32,840 µm², 5 of 5 faults caught), and ``make compact-own-checks`` passed.

Run r29 signed off releases 1.1.1 (corrections to the hand-off of 1.0.1 and
1.1), 1.2 (spare cells on the 1.1 layout) and 1.3 (the bank selection fixed in
metal on the 1.2 layout) together. It ran ``make signoff`` with ``--release``
from an empty build on commit 97b7976, rebuilt 1.0, the ECO on it, the spares
on that and the metal-only change on those, and ended in **SIGNOFF PASS** with
nothing open for ``pmud`` (31 checks passed), ``pmud-eco``, ``pmud-spares``
and ``pmud-metal`` (32 each). The project's own checks passed on all four
layouts in the same run, every level's base digest and views came out equal to
the committed ones, and ``git status`` was clean after it. See `Release
1.1.1`_, `Release 1.2`_ and `Release 1.3`_. Releases 1.0 to 1.2 carry the
bank-alternation fault listed under `Known faults`_, which 1.3 fixes.

Release 1.3 was first signed off at its own level in run r28 (``signoff run
signoff/pmud_metal.toml --record``, on the build of runs r20 and r27):
**SIGNOFF PASS** for ``pmud-metal`` (setup +29.5 ps, hold +11.0 ps; 0 cells
added, moved, resized or removed; 23 nets rerouted; 4 of 4 faults caught),
and ``make metal-own-checks`` passed. Run r29 repeated it with the release
bars and the same figures.

Release 1.1 was made as an ECO on the layout of release 1.0.1. Its release
run, r17 (``make signoff`` with ``--release``, from an empty build on commit
9e3ddd1), rebuilt release 1.0 and then the ECO on it, and ended in **SIGNOFF
PASS** with nothing open for both ``pmud`` and ``pmud-eco``, each with 31
checks passed and three that do not apply. The project's own checks passed on
both layouts in the same run; no item was open. Runs r12 (1.0) and r16 (the
ECO) recorded the figures in ``runs/signoff.csv`` that the release run
compares. Figures name the run that made them. The 1.0 figures under `Release
1.0`_ are those of the 1.0 layout, which r17 rebuilt byte for byte, and
release 1.1's stand in their own table under `Release 1.1`_.

Make targets
------------

The targets of releases 1.0 to 3.2, with the step that each one runs:

::

   make place        # synthesis through global placement, into build/pmud/
   make signoff      # all twelve levels to GDS, the whole sign-off and the own checks of each
   make views        # GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode
   make update-views # copies the built LEF and Liberty into views/, for a commit
   make eco-layout   # release 1.1: the patched copy, its synthesis and the ECO on the 1.0 layout
   make eco-views    # the ECO's views; make eco-update-views copies its LEF and Liberty into views/eco/
   make eco-own-checks          # scan shift, reset, targets, bound assertions and floorplan on the ECO
   make harness      # the committed views placed, routed and timed in a small top (HARNESS_VIEWS=views/eco BLOCK=build/pmud_eco for 1.1)
   make views-top    # the same views in a top that holds only the block, against the same flat timing
   make views-report # pin map, supplies and port budgets as read from the views
   make broadcast-registers     # registers by fanout and sink spread, on the placed layout
   make cloned-registers        # doc/cloned_registers.rst from the clones of the routed layout
   make stage-table  # longest path of each pipeline stage into doc/stage_table.rst
   make macro-free-slack        # worst setup (SS) and hold (FF) slack, SRAM macro paths apart
   make prove-ncs-mutant        # the sequence n_cs mutant leaves the control's outputs unchanged
   make unit-image   # the specification's picture of the units, from the routed DEF
   python3 model/gen_cases.py    # regenerates tests/cases from the model
   make eco-source   # release 1.1 sources: eco/pmud_eco.patch applied to a copy in build/pmud_eco/src
   make spares       # release 1.2: spare cell groups on the routed 1.1 layout, into build/pmud_spares/
   make spare-map    # the spare map, its document and picture; make spare-map-doc copies them into doc/
   make spares-views # the spared layout's views; make spares-update-views copies LEF and Liberty into views/spares/
   make metal-source # release 1.3 sources: eco/pmud_eco.patch then eco/pmud_metal.patch on a copy in build/pmud_metal/src
   make metal-eco    # release 1.3: eco/metal_map.tsv proved and applied to the routed 1.2 layout, into build/pmud_metal/
   make metal-views  # the metal-only layout's views; make metal-update-views copies them into views/metal/
   make prove-bank-selection    # the 1.3 bank selection, proved on the control
   make bench-known-fault       # the 1.3 bench on the 1.2 RTL, which must fail the commit run
   make bench-walk-queue        # the walk-queue case on the 1.3 copy, a listed miss (exit 1 on the fault)
   make prove-survivors         # the three 1.3 survivors proved to change no output, each beside a failing variant
   make compact-place           # release 2.0: the resynthesized 1.3 netlist through placement in the compact outline, into build/pmud_compact/base/
   make compact-trial           # region densities, strap tracks and a global-route trial with its congestion picture
   make compact-ir              # static drop by region on the placed layout, scaled to the sign-off by the 1.0 layout
   make compact-spares          # the routed compact layout with its spares, into build/pmud_compact/
   make compact-views           # its views; make compact-update-views copies them into views/compact/ with the feed points
   make compact-own-checks      # scan shift, reset, targets, floorplan, spare map and bound assertions on 2.0
   make compact-equiv           # the spared compact netlist against the 1.3 RTL
   make compact-stage-table     # doc/compact_stage_table.rst; also compact-cloned-registers, compact-unit-image, compact-doc-image
   make mirror-figures          # the two-copy figures of 1.0 and 2.0 for the integration notes
   make walk-source             # release 2.1 sources: the 1.3 patches then eco/pmud_walk.patch, into build/pmud_compact_metal/src
   make prove-walk              # the 2.1 framer, context and control change no output while no start is dropped
   make prove-ncs-mutant-walk   # the sequence n_cs mutant on the 2.1 control, consecutive starts allowed
   make compact-metal-eco       # release 2.1: eco/compact_walk_map.tsv proved and applied to the routed 2.0 layout
   make compact-metal-views     # its views; make compact-metal-update-views copies them into views/compact_metal/
   make compact-metal-own-checks  # scan shift, reset, targets, floorplan, used spares, masks and bound assertions on 2.1
   make compact-metal-spare-use-doc  # doc/compact_spare_use.rst; make compact-metal-image draws doc/pmud_compact_metal.png
   python3 scripts/walk_queue_case.py write NAME  # the walk-queue cases; combine writes the 2.1 walk_jobs case
   make ports-source            # release 2.2 sources: the 2.1 patches then eco/pmud_ports.patch, into build/pmud_compact_ports/src
   make ports-compact-spares    # release 2.2: the 2.0 targets on the 2.2 netlist with flow/grid_compact_ports.tcl
   make ports-compact-views     # its views; make ports-compact-update-views copies them into views/compact_ports/ with the feed points
   make ports-compact-own-checks  # the 2.0 own checks and the bound assertions on 2.2
   make bench-ports-fault       # the 2.2 bench on the 2.1 RTL, whose commit and hreset runs must fail
   make bench-ports-race-fault  # the 2.2 hreset run with the old completion, which must fail on the read
   make reset-ready-delay       # hresetn to ahb_hreadyout at SS on the 2.2 and 3.0 layouts (CPORTS_BUILD, POWER_BUILD for 2.3, 3.1)
   make ports-compact-doc-image # doc pictures and spare map of 2.2 (also ports-compact-unit-image, ports-compact-spare-map-doc)
   make power-source            # release 3.0 sources: the 2.1 patches, eco/pmud_power.patch and eco/pmud_power_ports.patch
   make power-spares            # release 3.0 layout through downsizing and spares, into build/pmud_power/
   make power-views             # its views; make power-update-views copies them into views/power/
   make power-own-checks        # scan, reset, targets, floorplan, spares, pins, macros and gating on 3.0
   make prove-power             # the 3.0 gates proved to change no output of the ungated 2.2 copy
   make power-gate-plan         # doc/clock_gates.tsv from the 2.2 copy's load conditions
   make power-breakdown         # power by window, kind, unit and bank on a routed layout (BREAKDOWN_* variables)
   make power-window            # the workload's slot windows from an RTL run of the 3.0 copy
   make ir-window               # static drop over the bursts, with grid variants (IR_WINDOW_* variables)
   make resets-source           # release 2.3 sources: the 2.2 patches then eco/pmud_resets.patch, into build/pmud_compact_resets/src
   make resets-compact-spares   # release 2.3: the 2.2 targets (resets-X runs ports-X) on the 2.3 copy
   make resets-compact-views    # its views; make resets-compact-update-views copies them into views/compact_resets/ with the feed points
   make resets-compact-own-checks  # the 2.0 own checks and the bound assertions on 2.3
   make bench-resets-fault      # the 2.3 bench on the 2.2 RTL; each kind of round with both resets must fail there and pass on 2.3
   make power-resets-source     # release 3.1 sources: the 3.0 patches then eco/pmud_resets.patch, into build/pmud_power_resets/src
   make power-resets-spares     # release 3.1: the 3.0 targets (power-resets-X runs power-X) on the 3.1 copy
   make power-resets-views      # its views; make power-resets-update-views copies them into views/power_resets/
   make power-resets-own-checks # the 3.0 own checks on 3.1, with check-gating-power-resets
   make prove-power-resets      # the 3.1 gates proved to change no output of the ungated 2.3 copy
   make power-resets-gate-plan  # doc/clock_gates_resets.tsv from the 2.3 copy's load conditions
   make powerup-source          # release 2.4 sources: the 2.3 patches then eco/pmud_powerup.patch, into build/pmud_compact_powerup/src
   make powerup-compact-spares  # release 2.4: the 2.2 targets (powerup-X runs ports-X) on the 2.4 copy
   make powerup-compact-views   # its views; make powerup-compact-update-views copies them into views/compact_powerup/ with the feed points
   make powerup-compact-own-checks  # the 2.0 own checks, with the reset check on the slave's own bus, and the bound assertions on 2.4
   make bench-powerup-fault     # the 2.4 power-up on the 2.3 RTL from random starts must fail, and pass on 2.4; its hreset run fails on 2.2
   make power-powerup-source    # release 3.2 sources: the 3.1 patches then eco/pmud_powerup.patch, into build/pmud_power_powerup/src
   make power-powerup-spares    # release 3.2: the 3.0 targets (power-powerup-X runs power-X) on the 3.2 copy
   make power-powerup-views     # its views; make power-powerup-update-views copies them into views/power_powerup/
   make power-powerup-own-checks  # the 3.0 own checks on 3.2, with the reset check on the slave's own bus and check-gating-power-powerup
   make prove-power-powerup     # the 3.2 gates proved to change no output of the ungated 2.4 copy
   make power-powerup-gate-plan # doc/clock_gates_powerup.tsv from the 2.4 copy's load conditions
   make power-powerup-window    # the workload's slot windows of the 2.4 and 3.2 bench
