Integration notes
=================

These notes are for the team that places ``pmud`` in the baseband SoC. The
SoC carries two copies, one per 100 MHz carrier, and each copy is a hard
macro of 172.044 µm by 222.480 µm with its own AHB-Lite slave and its own
result stream. Figures come from the views of the release layout (run r12),
read by ``make views-report``, unless another source is named.

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/pmud/views/``. Each Liberty file is written in a session of its own
from the extracted wires, because with both corners loaded the fast view
takes the slow clock-to-output times.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pmud.gds``
     - layout, with the SRAMs as empty black boxes
   * - ``pmud.lef``
     - abstract: pins, supply straps and obstructions
   * - ``pmud_ss.lib``, ``pmud_ff.lib``
     - timing model in function mode at SS (0.63 V, 100 °C) and FF
   * - ``pmud.v``
     - routed netlist, without taps and fillers
   * - ``pmud.spef``
     - extracted wires of the routed netlist
   * - ``pmud_func.sdc``, ``pmud_shift.sdc``
     - the block's constraints of each mode as signed off, with port budgets
       resolved to numbers

The LEF and both Liberty files are also committed under ``views/`` by ``make
update-views``, and the sign-off holds them equal to the ones just built.

Release 1.1 is an ECO on the 1.0 layout (specification, "ECO on the layout").
``make eco-views`` writes its views the same way into
``build/pmud_eco/views/``, and ``make eco-update-views`` commits its LEF and
Liberty under ``views/eco/``. The 1.1 LEF equals the 1.0 LEF line for line,
since pins, outline, obstructions and supplies are kept. The Liberty files
have the same pins and arcs with other table values, because the ECO hangs
60 flops on existing leaves of the clock tree and reroutes the nets whose
pins it changed. A SoC that placed
release 1.0 can take 1.1 without moving the block or its routes. The timing models are
written without the inputs' driving cell, which the model would otherwise
count into every arc, so the SoC's own drivers apply. The SDC files keep it,
as the block was signed off with it.

The timing models hold the block's own derates (0.95 early, 1.05 late) in
every arc, so the SoC must apply no derate to the block's instance. The
writer puts them into the setup and hold checks but leaves them off the
clock-to-output arcs, so ``flow/views.tcl`` scales those tables by the
derates of the block's constraints, the early arcs (the groups with an
``sdf_cond``) by 0.95 and the late ones by 1.05. The release views before
run r18 lacked that, and their outputs read up to 21 ps better than flat
timing at SS. The clock insertion (``min_clock_tree_path`` and
``max_clock_tree_path``) stays without derates, as the SoC's tree balances
to it.

Clocks and resets
-----------------

``clk`` must be the 1.2288 GHz compute clock (ten times the 122.88 MHz
sample rate) from the same source as the beamformer's, since the beamspace
interface is synchronous to it. ``hclk`` is the 400 MHz fabric clock and is
asynchronous to ``clk``. Both resets may be asserted at any time, alone or
together. A reset must stay low for at least four cycles of its own clock.
What each reset alone does is tabled in the PMUD specification, "What each
reset alone does".

The Liberty views give the clock insertion from each clock pin to the
block's registers as ``min_clock_tree_path`` and ``max_clock_tree_path``.
At 20 ps of transition on the clock pin, the release views give:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, earliest to latest
     - FF, earliest to latest
   * - ``clk``
     - 249.4 to 309.5 ps
     - 149.3 to 183.7 ps
   * - ``hclk``
     - 70.4 to 82.8 ps
     - 44.9 to 51.4 ps

The SoC's tree must treat each copy's ``clk`` pin as a sink with this
insertion, so that the beamformer's launching flops and the result
receiver's capturing flops are clocked together with the block's port
registers. The port budgets were signed off from the mean arrival at those
registers, which lies inside the range above. Each copy needs its own
balancing, since the two copies sit at different distances from the root.

Releases 2.2 to 2.4 and 3.0 to 3.2 stop the AHB-Lite slave as soon as
``hresetn`` falls: ``ahb_hreadyout`` follows the output of the fabric reset's
synchronizer, which the fall clears at once, 449 ps after the pin at SS on
the 2.2 layout, 515 ps on the 3.0 layout, 440 ps on the 2.3 layout, 476 ps
on the 3.1 layout, 439 ps on the 2.4 layout and 436 ps on the 3.2 layout
(``make reset-ready-delay``). The slave carries
out a data phase where the bus's HREADY (``ahb_hready``) is high, so an edge
at which the bus still shows ``ahb_hreadyout`` from before the fall acts as
an edge before it; ``ahb_hready`` must therefore be the bus's HREADY, as
AHB-Lite has it, and not a constant. A data phase still open after that edge
is held through the reset and ends with ERROR after it, and a transfer that
was still in its address phase waits and is taken after the reset, so a
master that the SoC does not reset with ``hresetn`` loses no access
silently. A command write launched less than about 0.7 ns before the fall,
or at such an edge after it, ends with OKAY but is dropped with the channel
if the compute side has not yet taken it, as the specification's reset table
states; software writes it again after the reset.

While both resets are on, in releases 2.4 and 3.2, the slave ends whatever
data phase it holds with a whole ERROR in the reset, with ``ahb_hreadyout``
high for the ERROR's second cycle, and then holds no record. Both resets are
low together at power-up, so the slave starts from its own resets on any
AHB-Lite bus, also on one where ``ahb_hready`` is this block's own
``ahb_hreadyout``, and the bus's reset need not show HREADY high. A master
that is not reset and holds a data phase through both resets gets ERROR, in
the reset or after it (interface, "Commands and wait states"). Releases 2.3
and 3.1 take the record's start value from the bus at power-up and 2.2 and
3.0 clear it when both resets overlap, and releases 1.0.1 to 2.1 keep
``ahb_hreadyout`` high for two ``hclk`` edges after the fall (release notes,
Known faults).

Both resets are asynchronous and enter only their synchronizers. The
Liberty views carry setup arcs from ``rst_n`` and ``hresetn`` to both
clocks, because the timing model cannot carry the block's one-period
``set_max_delay`` on them. The SoC should constrain them the same way: at
most one period of the receiving clock, latency ignored, and no hold check.

Ports and budgets
-----------------

The beamspace input is on the west edge and assumes that the beamformer
launches from across the die: 530 ps of the 813.8 ps cycle are spent outside
the block, on data, valid and sideband and on ``bs_ready``. Results leave on
the east edge with 370 ps left outside. The AHB-Lite slave, on the east edge,
has 1.1 ns outside in each direction. All inputs were timed with a
``BUFx4_ASAP7_75t_R`` driver and all outputs with 5 fF. Every setup budget
also loses the clock's setup uncertainty (25 ps on ``clk``, 60 ps on
``hclk``), and every hold check has 8 ps of hold uncertainty.

``make views-report`` reads the worst pin of each group from the Liberty
views at 20 ps transitions and 5 fF outside each output, with these budgets
taken from the SDC written with them. The model's arc is counted with the
insertion that hurts it: the latest for an input's setup and an output's
hold, the earliest for an output's setup and an input's hold. An input's
setup plus the latest insertion must stay within the period less the outside
delay and the uncertainty (813.8 − 530 − 25 = 258.8 ps on the west edge). An
output's clock-to-output less the earliest insertion must stay within
813.8 − 370 − 25 = 418.8 ps for results and 2,500 − 1,100 − 60 = 1,340 ps for
AHB-Lite. On the views of run r18 it printed:

.. code-block:: text

   Liberty pmud_ss (SS)
     clk insertion: 249.4 ps earliest, 309.5 ps latest
     hclk insertion: 70.4 ps earliest, 82.8 ps latest
     setup at the ports, worst pin of each group, counted with the clock insertion that hurts
     group           clock  pins  worst pin         arc (ps)  insertion  need (ps)  margin (ps)
     bs_* inputs     clk     404  bs_data[372]        -70.0      309.5      258.8         19.4
     bs_ready        clk       1  bs_ready            436.9      249.4      258.8         71.2
     res_* outputs   clk      65  res_data[32]        483.2      249.4      418.8        184.9
     ahb_* inputs    hclk     52  ahb_haddr[11]       361.2       82.8     1340.0        896.0
     ahb_* outputs   hclk     33  ahb_hrdata[6]       626.5       70.4     1340.0        783.9

   Liberty pmud_ff (FF)
     clk insertion: 149.3 ps earliest, 183.7 ps latest
     hclk insertion: 44.9 ps earliest, 51.4 ps latest
     hold at the ports, worst pin of each group, counted with the clock insertion that hurts
     group           clock  pins  worst pin         arc (ps)  insertion  need (ps)  margin (ps)
     bs_* inputs     clk     404  bs_data[14]         129.8      149.3       -8.0         11.4
     bs_ready        clk       1  bs_ready            215.0      183.7        8.0         23.3
     res_* outputs   clk      65  res_data[52]        209.1      183.7        8.0         17.5
     ahb_* inputs    hclk     52  ahb_haddr[6]         16.6       44.9       -8.0         20.4
     ahb_* outputs   hclk     33  ahb_hresp           110.3       51.4        8.0         50.9

   read_views: every pin and arc found, budgets met

The west inputs are tight only if the SoC balances to the latest insertion.
The block's sign-off times them from the mean arrival at the port registers
and passed. The eight unread AHB inputs (``ahb_hburst``, ``ahb_hprot`` and
``ahb_htrans[0]``) and the constant ``ahb_hrdata[31]`` have no arcs. The
Liberty views model function mode only. Scan inputs and ``scan_en`` have no
arcs there, and the ``scan_out`` arcs, which the block's false path would
drop, are meaningless in function mode. Shift mode at the SoC must be timed
on the netlist and SPEF with ``pmud_shift.sdc``.

The block never stalls the beamformer: ``bs_ready`` is low only during a
compute reset. Results carry no back-pressure, so the receiver must take one
word in every cycle in which ``res_valid`` is high.

Pin map
-------

All signal pins are 84 nm deep and sit on the routing tracks of their layer
when the block's origin is on a multiple of 0.192 µm.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Pins
     - Placement
   * - West
     - M4, M6 alternating
     - 407: ``bs_*``, ``clk``, ``rst_n``
     - spread evenly over 37.25 to 185.21 µm (the middle two thirds), north
       to south: ``bs_data[0:191]``, ``clk``, ``rst_n``, ``bs_valid``,
       ``bs_ready``, ``bs_beam[0:5]``, ``bs_symbol[0:3]``, ``bs_prb[0:8]``,
       ``bs_data[192:383]``
   * - East
     - M4, M6
     - 161: ``res_*``, ``ahb_*``, ``hclk``, ``hresetn``
     - where the placement wants them, so the order changes with the layout;
       ``make views-report`` lists each bus's span
   * - South
     - M5, M7
     - 57: ``scan_in[0:27]``, ``scan_out[0:27]``, ``scan_en``
     - where the placement wants them

In the release layout the east pins face the strip that holds the result
flops and the AHB slave: ``res_data`` spreads over 90.5 to 218.3 µm, and the
AHB pins, ``hclk`` and ``hresetn`` lie between 105.3 and 127.4 µm, except the
unread ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]`` at the south-east
corner.

Supplies and the SoC grid
-------------------------

The block's grid runs from M1 and M2 rails through M5, M6 and M7 straps to a
mesh of M8 and M9 straps, each 1.6 µm wide with 1.6 µm between a VSS strap
and its VDD partner, on a pitch of 21.6 µm. The M9 straps are the supply
pins: eight VSS straps centred at x = 4.16 + 21.6·k µm and eight VDD straps
at x = 7.36 + 21.6·k µm (k = 0 to 7), running from y = 2.151 µm to 220.33 µm
(VDD) and 220.96 µm (VSS).

The SoC feeds them from above. The IR figure holds for the feed that the
sign-off assumed: 16 µm bumps on a 43.2 µm pitch on each rail, VDD over every
second VDD strap (x = 7.36, 50.56, 93.76 and 136.96 µm, bumps centred at
y = 21.6 + 43.2·j µm) and VSS over every second VSS strap (x = 25.76, 68.96,
112.16 and 155.36 µm, y = 43.2 + 43.2·j µm), each joined to its strap at five
points along 16 µm. With that feed the release run measured 1.49% on the
worse rail at 67.3 mW, within the 2% budget per rail (14 mV at 0.7 V). That
figure is the mean over the whole workload, whose gaps between slots hold
more than half of its cycles. Over a burst at the rated throughput, which the
grid carries as a static load, releases 2.2 and 3.0 are signed off at 1.62%
(83.4 mW, compact outline, run r58) and 1.88% (58.79 mW, run r59) on their
worse rail after adding VSS straps on
M8 (`Release 2.2 mends at the ports`_, `Release 3.0 at the required
outline`_), releases 2.3 and 3.1, on the same grids, at 1.62% (83.19 mW,
run r63) and 1.98% (59.27 mW) (run r64; `Releases 2.3 and 3.1`_), and
releases 2.4 and 3.2 at 1.59% (83.13 mW, run r69) and 1.83% (58.23 mW, run
r70; `Releases 2.4 and 3.2`_). The 1.0 grid gave
2.45% on VSS over a burst with the 3.0 layout
(run r51), and the 1.3.1 layout 2.76% on VSS at 84.1 mW (run r55). A sparser feed or SoC
straps that join the block's only at its edges will raise the drop, and the
SoC's own drop comes on top.

Routing over the block
----------------------

The LEF blocks M1 to M8 over the whole block. The block routes its signals on
M2 to M7 everywhere, and its M8 straps run east to west across all of it. M9 carries only the supply
straps, so the SoC may route north to south on M9 in the gaps between them:
16.8 µm between one pair and the next, 1.6 µm inside a pair, 3.36 µm at the
west edge and 12.68 µm at the east edge. The block has nothing above M9.

``make views-report`` fails on a LEF that blocks M9, which an earlier
version of the views did over the block's own supply pins.

Two copies
----------

Both copies should be placed unmirrored (R0), with their origins on a
multiple of 0.192 µm in x and y. Every signal pin then lands on a routing
track of its layer, as long as the SoC's tracks start where the block's do.
The M9 supply straps and the feed that the IR figure assumed repeat every
43.2 µm in x and in y, so the step from one copy's origin to the other's
must be a multiple of 43.2 µm in both directions to keep both copies on one
bump pattern. The rails (0.54 µm) and the M5 to M8 straps repeat within that
step.

The step must also leave room for the pins that face the gap. Side by side,
the east pins of the west copy and the west pins of the east copy (568 in
all) face each other. Because the LEF blocks M1 to M8 over both copies, every
wire from them leaves the gap through its north or south end, and one end
carries at least 284 of them. On the vertical tracks of the platform's
routing layers (M3, M5 and M7, 64.2 tracks a micron) they need a gap of at
least 4.42 µm. Stacked, only the upper copy's 57 scan pins face the gap,
which then needs at least 0.46 µm on M2, M4 and M6. These are lower bounds
from track counts, and the SoC's own straps in the gap come on top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Releases 1.0 to 1.3
     - Release 2.0
   * - Outline
     - 172.044 × 222.480 µm
     - 159.408 × 206.010 µm
   * - Origin grid with every pin on track (R0)
     - 0.192 µm in x and y
     - 0.192 µm in x and y
   * - Step that keeps one supply pattern (R0)
     - a multiple of 43.2 µm in x and y
     - a multiple of 43.2 µm in x and y
   * - Side by side, smallest step
     - 172.8 µm, leaving 0.756 µm, less than the 4.42 µm the facing pins
       need
     - 172.8 µm, leaving 13.392 µm
   * - Side by side, step and keep-out
     - 216.0 µm, 43.956 µm between the copies
     - 172.8 µm, 13.392 µm between the copies
   * - Stacked, step and keep-out
     - 259.2 µm, 36.720 µm between the copies
     - 216.0 µm, 9.990 µm between the copies
   * - Mirrored east to west (MY), origin on the grid
     - M5 pins 36 nm and M7 pins 44 nm past a track (12 and 20 nm from the
       nearest)
     - M5 pins 24 nm and M7 pins 16 nm past a track (also the nearest)
   * - Mirrored north to south (MX), origin on the grid
     - M4 pins 24 nm and M6 pins 48 nm past a track (24 and 16 nm from the
       nearest)
     - M4 pins 18 nm and M6 pins 26 nm past a track (also the nearest)
   * - Supply of an MY copy beside an R0 copy
     - no step, VDD and VSS swap places in every pair of M9 straps
     - no step, as in 1.0
   * - Supply of an MX copy beside an R0 copy
     - M9 straps and feed on the pattern at a y step of 36.72 µm plus a
       multiple of 43.2 µm
     - the same at 9.99 µm plus a multiple of 43.2 µm

A mirrored copy cannot keep all its pins on track in either release, and no
shift of its origin helps. The two layers of each direction have pitches of
48 and 64 nm, which share only 16 nm, and the shifts that would fix each
layer differ by 8 nm modulo 16 nm. Mirrored east to west, the beamspace pins
also face away from the beamformer, and VDD and VSS swap sides within each
pair of M9 straps, so the SoC's feed over that copy would need a pattern of
its own. Mirrored north to south, the M9 straps stay in place, but the M6 and
M8 straps inside swap VDD and VSS, which matters only if the SoC continues
those layers in line with the block's.

``make mirror-figures`` (``scripts/mirror_figures.py``) gives every figure
of this section for both releases. It reads the committed LEF of each
release, the supply straps of its routed layout
(``build/pmud/6_final.def``, ``build/pmud_compact/6_final.def``), the strap
pitches that ``flow/power.tcl`` takes from the release's settings file, the
bump pattern of ``scripts/feed_points.py`` and the platform's tracks, layer
directions, row site and routing layers. It stops with an error when a pin
is off its track at R0, when the LEF's size or M9 pins differ from the
layout, when a layout's strap pitch differs from the settings, or when the
LEF leaves one of M2 to M7 open over the block. A copy of the 2.0 LEF with
``bs_data[0]`` moved 10 nm off its track failed that way.

The table holds the target's output on the views of commit c0fcdcc and the
layouts of run r34 (byte for byte those of runs r29 and r33). Run on the
views of 1.1, 1.2 and 1.3 with their layouts, the script gives the 1.0
figures. The 1.0 mirror offsets first given in these notes (commit 00c5ae9)
were computed from the LEF pins and the layout's tracks without a committed
script, and the target gives the same offsets. No top-level route, DRC or IR
analysis was run with two copies in either orientation.

Top-level harness
-----------------

``make harness`` reads the committed views as the SoC will. A generator
(``scripts/harness_netlist.py``) writes a top level from the LEF's pins with
one ``DFFHQNx1_ASAP7_75t_L`` on each of the 623 signal pins, clocked from the
harness's ``clk`` or ``hclk`` port by the pin's clock (``ahb_*``,
``hresetn`` and scan chains 26 and 27 on ``hclk``). An input's flop toggles
and drives the pin, and an output's flop captures it. The die is 211.2 µm by
245.76 µm, with ``pmud`` at R0 at (19.2, 11.52) µm, both multiples of
0.192 µm, and the flops are placed around it. The router then takes every
net to the block's pins on M1 to M7.

Each corner is timed in a session of its own with the block's Liberty of
that corner, the kit's flops of the same corner and the extracted harness
wires, under ``constraints/pmud_harness.sdc``. That file takes the clocks
and uncertainty from ``constraints/pmud_clocks.tcl`` and keeps the block's
model free of derates, since its arcs already hold them. The clocks are
ideal, and each flop gets a latency. With ideal clocks the timing model
puts the block's clock pin ahead of the edge by its own insertion (the
earliest insertion on early paths, the latest on late ones). Each flop is
therefore moved by the same amount, and then placed where the block's
reference register of its clock stands in the flat timing of the same
corner, plus the port's budget (530 ps on ``bs_*``, 370 ps on ``res_*``,
1,100 ps on ``ahb_*``, 0 ps for hold). The resets keep their one-period
bound without hold, and the scan pins are held or ignored as in function
mode.

The flat timing has a ``BUFx4_ASAP7_75t_R`` on every input, the clock ports
included, and 5 fF on every output, and the harness gives the views the
same conditions:

* The flat reference registers stand behind the clock port's driving cell,
  and the views behind the bare pin. A second flat session without drivers
  gives the same registers' arrival behind the pin, 12.0 to 15.0 ps earlier
  on ``clk`` and 15.2 to 18.6 ps on ``hclk`` at SS (the driver's delay and
  the slower edge it gives the first buffers). A flop checked against the
  block's late clock (an input's hold, an output's setup) is moved by the
  late difference, and one checked against the early clock by the early
  one.
* Each input pin gets the transition of the flat timing's driver at that
  port, since the harness flops reach the pins through long wires at up to
  130 ps, which lowers the model's hold checks. The driver's delay on each
  input's worst path, which the flat margin holds, is taken off the
  harness's setup margin and added to its hold margin.
* Each output wire gets the block's 5 fF on top of its own.

The flat figures come from the same make target, from the routed database
and its SPEF under ``constraints/pmud_func.sdc``, one corner per session.
The wires are read before the constraints, so that the reference registers
are chosen on them as in sign-off. They are close to the sign-off's own
port slacks on the input holds and the west inputs' setup (within 1.6 ps,
the sign-off reading ``bs_*`` hold at FF 1.6 ps lower, 12.6 ps). The
sign-off reads AHB input setup 7.0 ps better at SS and the outputs 5 to
34 ps better, because it picks another reference register (the one nearest
the mean at its own extraction), and on outputs it so gets more credit for
the clock path that the launching register shares with it.

The flat budget ends at the port, so the harness margin is also taken at
the block's pin. An input's margin leaves out its flop's clock-to-output and
wire, and an output's leaves out its flop's setup or hold time. Both figures
are in ps, worst pin of the group in brackets, from run r18: ``make harness``
on the committed views of each release against its own build
(``HARNESS_VIEWS=views/eco BLOCK=build/pmud_eco`` for 1.1):

.. list-table::
   :header-rows: 1

   * - Release
     - Group
     - Corner
     - Setup, flat
     - Setup, views
     - Hold, flat
     - Hold, views
   * - 1.0
     - ``ahb_*`` inputs
     - SS
     - 889.5 (``ahb_haddr[11]``)
     - 889.2 (``ahb_haddr[11]``)
     - 53.6 (``ahb_hwdata[30]``)
     - 53.9 (``ahb_hwdata[30]``)
   * - 1.0
     - ``ahb_*`` outputs
     - SS
     - 785.6 (``ahb_hrdata[6]``)
     - 776.7 (``ahb_hrdata[6]``)
     - 116.5 (``ahb_hresp``)
     - 111.1 (``ahb_hresp``)
   * - 1.0
     - ``bs_*`` inputs
     - SS
     - 39.8 (``bs_data[25]``)
     - 38.1 (``bs_data[23]``)
     - 43.1 (``bs_data[14]``)
     - 44.4 (``bs_data[14]``)
   * - 1.0
     - ``bs_ready``
     - SS
     - 81.6
     - 63.0
     - 93.2
     - 77.2
   * - 1.0
     - ``res_*`` outputs
     - SS
     - 188.0 (``res_data[32]``)
     - 176.3 (``res_data[32]``)
     - 86.1 (``res_data[52]``)
     - 74.0 (``res_data[52]``)
   * - 1.0
     - resets
     - SS
     - 604.4 (``rst_n``)
     - 852.8 (``rst_n``)
     - no check
     - no check
   * - 1.0
     - ``ahb_*`` inputs
     - FF
     - 1,124.5 (``ahb_haddr[11]``)
     - 1,124.3 (``ahb_haddr[11]``)
     - 16.7 (``ahb_hwdata[30]``)
     - 16.9 (``ahb_hwdata[30]``)
   * - 1.0
     - ``ahb_*`` outputs
     - FF
     - 1,067.0 (``ahb_hrdata[6]``)
     - 1,058.0 (``ahb_hrdata[6]``)
     - 56.2 (``ahb_hresp``)
     - 51.3 (``ahb_hresp``)
   * - 1.0
     - ``bs_*`` inputs
     - FF
     - 148.4 (``bs_data[133]``)
     - 147.2 (``bs_data[133]``)
     - 14.2 (``bs_data[321]``)
     - 14.4 (``bs_data[321]``)
   * - 1.0
     - ``bs_ready``
     - FF
     - 165.6
     - 159.1
     - 40.6
     - 35.9
   * - 1.0
     - ``res_*`` outputs
     - FF
     - 309.8 (``res_data[1]``)
     - 299.3 (``res_data[32]``)
     - 34.8 (``res_data[52]``)
     - 30.1 (``res_data[52]``)
   * - 1.0
     - resets
     - FF
     - 707.1 (``rst_n``)
     - 853.7 (``rst_n``)
     - no check
     - no check
   * - 1.1
     - ``ahb_*`` inputs
     - SS
     - 886.8 (``ahb_haddr[11]``)
     - 886.5 (``ahb_haddr[11]``)
     - 53.7 (``ahb_hwdata[30]``)
     - 54.0 (``ahb_hwdata[30]``)
   * - 1.1
     - ``ahb_*`` outputs
     - SS
     - 789.5 (``ahb_hrdata[6]``)
     - 776.3 (``ahb_hrdata[6]``)
     - 121.9 (``ahb_hresp``)
     - 112.3 (``ahb_hresp``)
   * - 1.1
     - ``bs_*`` inputs
     - SS
     - 39.7 (``bs_data[25]``)
     - 38.1 (``bs_data[23]``)
     - 43.2 (``bs_data[14]``)
     - 44.5 (``bs_data[14]``)
   * - 1.1
     - ``bs_ready``
     - SS
     - 81.7
     - 63.1
     - 93.1
     - 77.1
   * - 1.1
     - ``res_*`` outputs
     - SS
     - 188.1 (``res_data[32]``)
     - 176.4 (``res_data[32]``)
     - 85.8 (``res_data[52]``)
     - 73.7 (``res_data[52]``)
   * - 1.1
     - resets
     - SS
     - 603.9 (``rst_n``)
     - 852.7 (``rst_n``)
     - no check
     - no check
   * - 1.1
     - ``ahb_*`` inputs
     - FF
     - 1,123.3 (``ahb_haddr[11]``)
     - 1,123.1 (``ahb_haddr[11]``)
     - 16.7 (``ahb_hwdata[30]``)
     - 17.0 (``ahb_hwdata[30]``)
   * - 1.1
     - ``ahb_*`` outputs
     - FF
     - 1,062.4 (``ahb_hrdata[6]``)
     - 1,057.8 (``ahb_hrdata[6]``)
     - 54.3 (``ahb_hresp``)
     - 51.8 (``ahb_hresp``)
   * - 1.1
     - ``bs_*`` inputs
     - FF
     - 148.3 (``bs_data[133]``)
     - 147.1 (``bs_data[133]``)
     - 14.2 (``bs_data[321]``)
     - 14.4 (``bs_data[321]``)
   * - 1.1
     - ``bs_ready``
     - FF
     - 165.7
     - 159.1
     - 40.5
     - 35.9
   * - 1.1
     - ``res_*`` outputs
     - FF
     - 309.6 (``res_data[1]``)
     - 299.3 (``res_data[32]``)
     - 34.6 (``res_data[52]``)
     - 30.0 (``res_data[52]``)
   * - 1.1
     - resets
     - FF
     - 706.9 (``rst_n``)
     - 853.7 (``rst_n``)
     - no check
     - no check

The 57 scan pins have no check in either, as in function mode. Every pin
that the flat timing checks is also checked in the harness, and every
harness margin is met. The target fails when a pin is missing from either
side, when a check of the flat timing has none in the harness, when a
harness margin is negative, or when the views give a group more than 5 ps
(``HARNESS_TOLERANCE``) above the flat margin, naming the group, the corner
and the difference.

``make views-top`` reads the same views in a top that holds only the block,
with the block's own drivers, loads and budgets and propagated clocks, and
judges them against the same flat timing in the same way. It passes on both
releases, with inputs within 1.9 ps of flat timing.

No group of the signal pins reads better in the views than in flat timing.
Inputs agree within 1.7 ps. Outputs read 2.5 to 18.6 ps worse in the views,
because the flat timing credits the clock path that the launching register
shares with the reference register inside the block, which a timing model
cannot carry. An SoC that times the views with its own tree therefore
needs nothing in hand on the signal ports, as long as it applies no derate
to the block's instance (the arcs hold the block's own) and balances its
tree to the block's insertion, as above. A slower transition on an input
than the 44 ps of the block's own driver lowers the views' hold check, as
it would lower the flat one.

The reset figures differ by about the clock insertion (248 ps at SS,
147 ps at FF), because the model's reset arcs are referenced to the clock pin
with the insertion inside them, while the block's bound ignores clock
latency. The views cannot carry that bound, so the harness shows the group
but does not judge it. The SoC must bound the reset wires on the netlist,
as noted above.

The route finished with no violations and no open net on M1 to M7. The whole
target took about 35 s, most of it in the four flat sessions of about 7 s each.

Release 1.2 spare cells
-----------------------

Release 1.2 is the 1.1 layout with 102 groups of spare cells on sites that
held fill (``doc/spare_map.rst`` gives each group's place and cells). Its
views under ``views/spares/`` are those of 1.1 in pins, obstructions and
arcs. The 204 spare flops have their clock pin tied low, so a setup check of
the SoC on the flat netlist lists them as unclocked registers. They drive
nothing and are in no scan chain. The spare cells add about 0.9 µW of
leakage at TT and 8.6 µW at SS (``make spare-leakage``, the mean over each
cell's Liberty states).

``make harness HARNESS_VIEWS=views/spares BLOCK=build/pmud_spares`` and
``make views-top`` with the same settings pass on the 1.2 views (run r23).
The views' margins equal those of 1.1 in the table above within 0.3 ps in
every group and corner. The flat margins of the spared layout differ by up
to 8 ps on ``bs_ready`` and the ``res_*`` outputs at SS (``bs_ready`` setup
74.0 ps, ``res_*`` setup 195.0 ps), so on 1.2 the views are 4.6 to 18.8 ps
more pessimistic than flat timing on outputs and within 1.7 ps on inputs.

Release 1.3 bank selection
--------------------------

Release 1.3 is the 1.2 layout with a change in metal and vias only: the
masks V1 to M5 differ, and every base layer, M1 and V5 to M9 are those of
1.2 (run r27). Its views under ``views/metal/`` have the pins, obstructions
and port arcs of 1.2. One thing differs at the ports. A PRB start in the
cycle right after a swap, whose values were selected before the swap and
name the bank swapped out, no longer swaps back. Its PRB is damaged, sets
``frame_error`` and gets no word (specification, "Bank selection at a
start"). Only one-beat PRBs, which are damaged anyway, can cause it, so
normal traffic sees no change.

The change uses 11 spare cells of groups g067 and g073
(``eco/metal_map.tsv``). The spare flop ``spare_g067_flop0`` is now a
clocked register in the scan chain that holds ``u_control.active_bank``,
between ``u_control.valid_in_force`` and ``u_control.active_bank``. That
chain is one flop longer and, since the flop has only an inverting output,
its ``scan_out`` carries one more inversion than in 1.2. The other 203 spare
flops stay unclocked.

Release 2.0 compact derivative
------------------------------

Release 2.0 is the function of 1.3 on new base layers in a smaller outline
(specification, "Derivative: the compact outline (release 2.0)"). It is a
new hard macro, placed again, with its own views under ``views/compact/``
and in ``build/pmud_compact/views/`` from ``make compact-views``. The pins
keep their names, sides, layers and order, and the ports' function and
budgets are those of 1.3, walk-queue fault included (release notes, "Known
faults"). What changes for the SoC:

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.0 to 1.3
     - Release 2.0
   * - Outline
     - 172.044 × 222.480 µm (38,276 µm²)
     - 159.408 × 206.010 µm (32,840 µm²)
   * - West pins
     - 37.25 to 185.21 µm
     - 34.5 to 171.5 µm, the same order and layers, spread over the middle
       two thirds as before
   * - East pins
     - where the placement wanted them, over the whole edge
     - the 1.0 order over 51.8 to 154.2 µm. The 47 between the UE tables
       (86.2 to 119.8 µm) alternate on M4 and M6, and the 114 in front of a
       table are on M6, so the SoC reaches them on M6 or above
   * - South pins
     - where the placement wanted them
     - the 1.0 order over 3.5 to 126.2 µm, each on its 1.0 layer
   * - M9 supply straps
     - 8 VSS and 8 VDD, y 2.151 to about 220.3 µm
     - 8 VSS at x = 4.16 + 21.6·k µm (k = 0 to 7) and 7 VDD at
       x = 7.36 + 21.6·k µm (k = 0 to 6), y 2.151 to 203.859 µm
   * - Feed points of the IR figure
     - 100 on VDD, 96 on VSS
     - 100 on VDD, 80 on VSS: the same bump pattern, which loses its top VSS
       row on the shorter die (``signoff/pmud_compact.power.toml``)
   * - Power and IR drop, mean of the whole workload
     - 67.3 mW, 1.49% on the worse rail (run r29)
     - 66.9 mW, 1.82% (run r33)
   * - Power and IR drop over a burst at the rated throughput
     - 84.1 mW, 2.76% on VSS (1.3.1, run r55)
     - 83.1 mW, 2.82% on VSS and 2.38% on VDD (2.1, run r55)
   * - Port margins in the views, SS setup and FF hold
     - see `Ports and budgets`_
     - ``bs_*`` inputs 5.6 ps and 19.1 ps, ``res_*`` outputs 157.6 ps and
       21.4 ps, AHB inputs 886.1 ps and 19.9 ps (``make views-report`` on
       the 2.0 views)

The supply pattern keeps its 43.2 µm pitch, so two copies side by side still
step by a multiple of 43.2 µm in x. For 2.0 the smallest such step, 172.8 µm,
leaves 13.4 µm between them, enough for the facing pins, where 1.0 needs
216.0 µm. North to south a step of 216.0 µm (against 259.2 µm for 1.0) keeps
both copies on the feed pattern. M9 is free between the strap pairs as in
1.0: 16.8 µm between one pair and the next, 3.36 µm at the west edge and
about 3.2 µm east of the last VSS strap. `Two copies`_ gives the mirror
figures and keep-outs of both outlines (``make mirror-figures``).

``make harness HARNESS_VIEWS=views/compact BLOCK=build/pmud_compact`` and
``make views-top`` with the same variables passed on the 2.0 views: every
pin was timed in both, every margin was met, and no port group came out
better in the views than in the flat timing by over 5 ps. The views give up
to 14.9 ps less setup margin and 13.9 ps less hold margin than the flat
timing (``bs_ready`` and the output groups at SS), and at most 0.4 ps more.

Release 2.1 walk-queue fix
--------------------------

Release 2.1 is the 2.0 layout with a change in metal and vias only: the
masks M2 to M5 and V1 to V4 differ, and every base layer, M1 and V5 to M9
are those of 2.0 (run r38). Its views under ``views/compact_metal/`` have
the pins, obstructions and port arcs of 2.0, so the SoC's floorplan, grid
and two-copy figures of 2.0 stand. The change uses 7 spare cells of groups
g043, g055 and g069 and no spare flop, so the scan chains are those of 2.0.

One rule differs at the ports. A PRB start that finds the four walk jobs
busy is dropped with its PRB: the PRB is taken as damaged, ``frame_error``
is set, its UEs get no word, and ``error_overflow`` is set, whether or not
the PRB had UEs (specification, "Walk jobs at a start (release 2.1)";
interface, meeting cases). In releases 1.0 to 1.3 and 2.0 such a start is
lost without ``error_overflow``, and a complete PRB whose start was dropped
can give the UEs of a later PRB of its pair wrong words.

Runs of PRBs cut short by the next start, such as one-beat PRBs in
consecutive cycles, fill the queue, and those mean a fault upstream. Whole
PRBs start 128 cycles apart, and no case of whole PRBs came near a full
queue. Software should read ``error_overflow`` as it does
today: words were lost, and UEs of the slot that got no word must be taken
as not decided. With 2.1 that reading covers dropped starts too, and a
dropped PRB is never combined, so it cannot lend its energies to a later
PRB. ``frame_error`` set at the same time points to the beamformer's
stream. Both bits are cleared with ``STATUS_CLEAR``, and an event in the
same cycle as the clear keeps the bit set.


Release 2.2 mends at the ports
------------------------------

Release 2.2 takes the place of 2.1 in the compact outline. It is laid out
anew by the 2.0 flow, so it is a new hard macro with its own views under
``views/compact_ports/``: the outline, the macro places, the pins' names,
sides, layers and order and the M9 supply straps are those of 2.0, and the
feed points (``signoff/pmud_compact_ports.power.toml``) are 2.0's, 100 on
VDD and 80 on VSS, so the two-copy figures of 2.0 stand. Below M9 the grid
adds two VSS straps on M8 in each 21.6 µm mesh pitch and one strap of each
net on M5 between the M5 pairs; the LEF blocks M1 to M8 as before.

The function is that of 2.1 with the two mends at the ports (`Clocks and
resets`_; interface, "Commands and wait states" and Meeting cases). The scan
chains are stitched anew: 22 on ``clk`` of 556 flops and 4 of 557 (chains 6,
12, 19 and 25, whose outputs are inverted), and 2 on ``hclk`` of 170. The
SoC's scan patterns must come from the 2.2 netlist.

Over a burst at the rated throughput the block draws 83.4 mW, and the static
drop is 1.62% on the worse rail, VDD (run r58). 2.0's grid gave 2.26% on VDD and
2.88% on VSS on the same netlist (run r51).

``make harness HARNESS_VIEWS=views/compact_ports BLOCK=build/pmud_compact_ports``
and ``make views-top`` with the same variables passed on these 2.2 views (run
r58): every pin was timed in both, every margin was met, and no port group
came out better in the views than flat by over 5 ps. The views give up to
18.8 ps less setup margin and 16.7 ps less hold margin (both on ``bs_ready``
at SS) than the flat timing, and at most 0.4 ps more. The ``bs_*`` inputs
have +20.8 ps of setup at SS and +19.4 ps of hold at FF in the flat timing.

Release 3.0 at the required outline
-----------------------------------

Release 3.0 drops into the SoC's floorplan in the place of 1.3.1. Its
abstract under ``views/power/`` has the outline, the 627 signal pins and the
two supply pins of ``views/metal/pmud.lef`` shape for shape (``make
compare-lef-power``), and the six macros sit where 1.0 to 1.3 put them
(``make compare-macros-power``). The grid pitches and the M9 straps are
those of 1.0, so the feed points and the two-copy figures of 1.0 stand.
Below M9 the grid adds two VSS straps on M8 in each mesh pitch, which take
no routing track; the LEF is unchanged by them. It carries the mends at the
ports of 2.2.

The scan chains are stitched anew by location on the new placement. There
are still 28, on the same ports: 22 on ``clk`` of 556 flops and 4 of 557,
and 2 on ``hclk`` of 170. Chains 6, 12, 19 and 25 come out inverted, the
others true (``make check-scan-shift-power``), so the SoC's scan patterns
must be generated from the 3.0 netlist and not reused from 1.3.1.

The block draws 58.79 mW over a burst at the rated throughput, where the
static drop is 1.88% on VDD and 1.68% on VSS (run r59), and 37.9 mW over the
whole workload (make power-breakdown, run r59), against 67.3 mW for 1.3.1. Between bursts the six
SRAM clocks and most register banks stop, so the block's current steps up by
about 35 mW at a slot's first beat and down after its last word. The
walk-queue rule of 2.1 applies: a start that finds the four walk jobs busy
drops its PRB with ``frame_error`` and ``error_overflow`` set (`Release 2.1
walk-queue fix`_).

``make harness HARNESS_VIEWS=views/power BLOCK=build/pmud_power`` and
``make views-top`` with the same variables passed on these 3.0 views (run
r59): every pin was timed in both, every margin was met, and no port group
came out better in the views than flat by over 5 ps. The views give up to
12.5 ps less setup margin (``ahb_*`` outputs at SS) and 9.2 ps less hold
margin (``res_*`` at SS) than the flat timing, and at most 2.7 ps more
(``bs_*`` hold at SS). The input ports ``bs_*`` have +15.5 ps of setup at SS
in the flat timing and +13.5 ps in the sign-off's, against +29.5 ps on
1.3.1, because the budget's reference register sits behind a clock gate
(runs r47 and r59); the SoC must keep its 530 ps input budget exactly.

Releases 2.3 and 3.1
--------------------

Release 2.3 takes the place of 2.2 in the compact outline and release 3.1
that of 3.0 at the required outline. Each is laid out anew by the flow of the
release it replaces, so each is a new hard macro with its own views, under
``views/compact_resets/`` and ``views/power_resets/``; outline, macro places,
pins, grid and feed points are those of 2.2 and 3.0. The function adds one
mend at the AHB port: a compute reset that overlaps the fabric reset no
longer clears the slave's record of an open data phase (interface,
"Commands and wait states" and Meeting cases). The record then takes its
start value at power-up from the bus, which a bus whose HREADY is this
block's own ``ahb_hreadyout`` never gives, a known fault that releases 2.4
and 3.2 mend (`Releases 2.4 and 3.2`_).

The scan chains are stitched anew: on both, 22 chains on ``clk`` of 556
flops and 4 of 557 (chains 6, 12, 19 and 25, whose outputs are inverted),
and 2 on ``hclk`` of 170. The SoC's scan patterns must come from the 2.3 or
3.1 netlist.

Release 2.3 draws 83.19 mW over a burst at the rated throughput, with a
static drop of 1.62% on VDD and 1.54% on VSS (run r63). Release 3.1 draws
59.27 mW over the burst, with 1.98% on VDD and 1.63% on VSS (run r64).

``make harness`` and ``make views-top`` with ``HARNESS_VIEWS`` and ``BLOCK``
set to each release's views and build folder passed on both (runs r63 and
r64): every pin was timed in both, every margin was met, and no port group
came out better in the views than flat by over 5 ps. On 2.3 the views give
up to 14.4 ps less setup and 11.8 ps less hold margin (``bs_ready`` at SS)
than the flat timing, and the ``bs_*`` inputs have +2.5 ps of setup at SS in
the flat timing and +7.2 ps in the sign-off's, against +20.8 ps and +20.2 ps
on 2.2; the SoC must keep its 530 ps input budget exactly.
On 3.1 the views give up to 19.7 ps less setup and 18.4 ps less hold margin
(``bs_ready`` at SS), and the ``bs_*`` inputs have +13.2 ps of setup at SS
in the flat timing and +12.9 ps in the sign-off's, against +15.5 ps and
+13.5 ps on 3.0.


Releases 2.4 and 3.2
--------------------

Release 2.4 takes the place of 2.3 in the compact outline and release 3.2
that of 3.1 at the required outline. Each is laid out anew by the flow of the
release it replaces, so each is a new hard macro with its own views, under
``views/compact_powerup/`` and ``views/power_powerup/``; outline, macro
places, pins, grid and feed points are those of 2.2 and 3.0. The function
adds one mend at the AHB port: while both resets are on, the slave ends what
its record of a data phase holds with ERROR in the reset and empties it, so
it starts from its own resets at power-up on any AHB-Lite bus (`Clocks and
resets`_; interface, "Commands and wait states").

The scan chains are stitched anew: on both, 22 chains on ``clk`` of 556
flops and 4 of 557 (chains 6, 12, 19 and 25, whose outputs are inverted),
and 2 on ``hclk`` of 170. The SoC's scan patterns must come from the 2.4 or
3.2 netlist.

Release 2.4 draws 83.13 mW over a burst at the rated throughput, with a
static drop of 1.59% on VDD and 1.57% on VSS (run r69). Release 3.2 draws
58.23 mW over the burst, with 1.83% on VDD and 1.59% on VSS (run r70).

``make harness`` and ``make views-top`` with ``HARNESS_VIEWS`` and ``BLOCK``
set to each release's views and build folder passed on both (runs r69 and
r70): every pin was timed in both, every margin was met, and no port group
came out better in the views than flat by over 5 ps. On 2.4 the views give
up to 32.4 ps less setup and 28.8 ps less hold margin (``res_*`` outputs at
SS) than the flat timing, and the ``bs_*`` inputs have +21.3 ps of setup at
SS in the flat timing and +24.6 ps in the sign-off's. On 3.2 the views give up to
14.0 ps less setup (``bs_ready``) and 14.4 ps less hold margin (``ahb_*``
outputs) at SS, and the ``bs_*`` inputs have +32.1 ps of setup at SS in the
flat timing.

Programming sequence
--------------------

1. After reset, write ``CARRIER``, ``THRESHOLD`` and ``NOISE_FLOOR``.
2. For each slot, write the slot's UE table into the shadow bank, four words
   an entry with word 3 last, sorted by PRB, ending with an invalid entry if
   the table is shorter than 256 entries.
3. Write ``COMMIT`` with the slot number, between slots and at least 4,096
   compute cycles (3.3 µs) before the slot's first beat.
4. ``STATUS.commit_pending`` clears at the slot's first PRB. Only then can the
   next slot's table be written.
5. A slot that receives no PRB leaves the commit pending. ``WITHDRAW``
   reopens the shadow bank.
6. After a compute reset, ``HOST_STATUS.compute_reset_seen`` is set. Clear it,
   then write the whole table again and commit.

What sign-off did not cover
---------------------------

* The SRAMs have typical timing views only, which stand in for both corners
  with a 10% derate, so every path through them is an estimate.
* DRC ran on 83 of the die's 414 windows.
* LVS traced metal and vias to the cells' pins. No device was extracted.
* The SRAMs are empty black boxes in the GDS, so the SoC's merge must bring
  their layouts, and DRC and LVS saw them only at their LEF pins.
* The timing models leave out path exceptions with ``-through`` or ``-to``,
  so the reset and ``scan_out`` ports get plain arcs where the block's
  constraints have a bound or a false path.
* The harness below read the views in one placement only, without a power
  grid, clock tree or SoC wires, and scan shift was not timed through them.
