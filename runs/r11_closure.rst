r11 Closure: free-shift rank, broadcast copies, frozen outline, host strip
==========================================================================

Run r10 signed off, but placement was at −96.3 ps with ideal clocks and only
the clock-tree repair brought setup back. This run reads the placed paths,
fixes their cause, copies the broadcast registers that the layout showed to
need it, freezes the outline, places the result flops and the AHB slave in
the east strip, and makes the SRAM models no kinder than the kit's. Each
change was judged at placement first (``make place THREADS=8``, about a
minute), then routed (``make eco``, about two and a half minutes more). The
whole sign-off at the end ran as ``make signoff THREADS=8 SIGNOFF_ARGS="-j 10"``
without ``--record``.

Frozen outline
--------------

The floorplan sized the core from each netlist's cell area at 53%. It now
takes the r10 core, 167.724 × 218.160 µm, from the layout settings (PMUD
specification, Outline). The die stays at 38,276 µm², inside the locked goal
of 38,250 to 38,300 µm², while the starting utilization follows the netlist
(53.52% on this one). The floorplan and targets checks now hold the core to
the settings; a copy of the settings with a 160 µm core fails both.

Placement margin
----------------

The r10 placement report had its 40 worst endpoints in the context, all
``owner`` and ``rec_noise_mask`` flops, 19 cells behind the ``taken`` flags:
the rank of each free shift was a serial count of up to eleven bits, and the
modulo by the UE count came after it. The decision's threshold multiplier
and noise sums followed at −61 and −50 ps.

.. code-block:: text

   r10:  u_context.taken[1][1] -> u_context.rec_noise_mask[1][0][11]/D   -96.26 (19 cells)
   r11:  u_control.u_sequence.remainder[6]/D                             -25.62 (4 endpoints below 0)

The count became three-bit group sums and the modulo a constant table, which
gave −31.4 ps. The copies below moved the context away from its sources and
it fell back to −66.7 ps, full adders driving five loads on a path of 16
cells. The rank is therefore registered at the start of the finish and dealt
a cycle later. The owners and noise masks land one cycle later than before,
while the combiner takes its first energy of the PRB about ten cycles after
that. The bench results are unchanged.

.. list-table::
   :header-rows: 1

   * - Step
     - Placement WNS (ps)
     - Placement TNS (ns)
     - Flow slack after the ECO (ps)
   * - r10
     - −96.3
     - −5.70
     - +22.0
   * - balanced rank sum, modulo table
     - −31.4
     - −0.89
     - +32.5
   * - with the broadcast copies
     - −66.7
     - −5.47
     - +10.6
   * - rank registered a cycle early
     - −25.6
     - −0.06
     - +30.8

Sign-off setup slack went from +20.8 ps (r10) to +39.6 ps. The stage table
(``make stage-table``, written from the release database of run r13, which
holds this layout) shows where the rest of the budget goes. It measures each
stage as the specification's budget does, the data path after clock-to-Q and
without the 5% derate. Four stages are over the 580 ps placed budget, all by
less than the 40 ps that the budget keeps for routing: the records' pair
compare (t+10, 599.6 ps, 44.2 ps of slack), the 3-point DFTs (t+2, 598.8 ps,
38.3 ps), the squarer sum (t+6, 592.3 ps, 57.6 ps) and the 4-point DFTs (t+3,
583.0 ps, 66.5 ps). No stage misses, and every register stage holds at least
38 ps, so the lane and the first decision stage carry the least margin for a
later change.

Broadcast copies
----------------

``make broadcast-registers`` listed the registers with a fanout of 8 or more
or sinks over 60 µm. Two broadcasts stood out, and both are now copied in the
RTL (PMUD specification, Broadcast registers). From the cloned-register list
of this layout:

.. list-table::
   :header-rows: 1

   * - Register
     - Copies
     - Largest fanout, r10 / r11
     - Worst routed slack, r10 / r11 (ps)
   * - ``u_framer.fr_shift``
     - 12, one per despreader slice
     - 987 / 102
     - +98.8 / +97.8
   * - ``u_lane.beam_pipe[7]``
     - 4, one per subset row
     - 388 / 99
     - +63.9 / +94.0

The shift was never short of slack. It was copied for its 16 to 28
repeaters a bit, which the slices now share no longer. The other registers
on the list were left single, for the reasons given in the specification.
The equivalence check of the placed netlist (``make equiv``) proves with the
copies in 40 s, and sign-off's ``rtl`` and ``equiv`` checks pass.

Result flops and AHB slave
--------------------------

An inclusive region now holds the 65 result flops and the AHB slave east of
the UE-table column, as the capture column is held. The floorplan check
gained a row for it, which fails on the r10 layout and passes here:

.. code-block:: text

   r10:  FAIL  host strip: 18 of 469 result flops (65) and AHB slave cells east of the UE tables
   r11:  PASS  host strip: 467 of 467 result flops (65) and AHB slave cells east of the UE tables

From the stage table, the result ports keep 190.7 ps of slack against their
370 ps output delay and the AHB outputs 785.1 ps.

The reset synchronizers followed the pins and now sit beside ``hresetn``,
so the fabric reset's removal in shift mode missed by 12 to 14 ps on the
first routed layout (sign-off's slack check, ``--only``). Function mode
removes hold on the raw reset inputs, and the layout's constraints took that
over, so the flow never repaired it. The layout now times the reset inputs
with shift mode's earliest arrival. The check is at +27.8 ps at FF.

SRAM models
-----------

The macros' models held ``rd_out`` while ``ce_in`` was low. They now follow
the kit's model of the 256x128 macro: an unknown word at an edge with the
macro disabled, the old word on a write, and an unknown array when the macro
is enabled with an unknown write enable or address (PMUD specification, SRAM
macros). A copy of the RTL that reads the first entry of each walk one cycle
late, after a disabled cycle, passed all twelve bench runs with the old
models and failed all twelve with the new ones, in the sign-off bench and in
the four-state simulator. The RTL passes all twelve in both, and gate
simulation passed on the r10 netlists with the new models. This run's own
gate simulation started before the models changed; the release run repeats it.

The survivor on buffer RAM 1's write enable stays. A write enable stuck high
writes only into the address being read, the read still shows the old word
in the kit's model as in ours, and that address is written again by a whole
PRB before it is read.

Whole sign-off
--------------

.. code-block:: text

   PASS  slack        45 of 45 items passed, 590 s
   PASS  electrical   13 of 13 items passed, 578 s
   PASS  drc          3 of 3 items passed, 1849 s
   PASS  faults       1 of 1 items passed, 16 s
   FAIL  record       14 of 17 items passed, 0 s
           fail setup_slack_ns: 0.039625, recorded as 0.020784 (within 0.0163)
           fail synth_cells: 73606, recorded as 71736 (within 1.43e+03)
           fail wire_length_um: 6.4211e+05, recorded as 6.5555e+05 (within 1.31e+04)
   SIGNOFF FAIL pmud (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

Every check passed but ``record``, which failed because the figures moved
from r10's recorded ones, as they were meant to. The run was not recorded;
the release run records. The own checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - sign-off setup slack (SS)
     - +20.8 ps
     - +39.6 ps
   * - sign-off hold slack (FF)
     - +14.5 ps
     - +12.6 ps
   * - synthesized / placed cells
     - 71,736 / 88,632
     - 73,606 / 90,406
   * - SLVT share
     - 7.3%
     - 5.6%
   * - utilization after the ECO
     - 60.3%
     - 61.0%
   * - power, IR drop
     - 66.5 mW, 1.62%
     - 67.3 mW, 1.49%
   * - clock skew, port skew, clock slew
     - 19.8, 9.6, 15.1 ps
     - 25.6, 8.0, 16.0 ps
   * - mutants caught (all, control)
     - 93.3%
     - 93.3%, 90.0%

Not covered
-----------

* DRC ran on 83 of the 414 windows, the SRAMs are black boxes, and LVS
  traced metal only, as in r10.
* 1,058 of 46,223 compare points of the RTL-to-netlist check rest on random
  cycles.
* Survivors: buffer RAM 1's write enable, the lane clock gate's enable held
  open, and the sequence n_cs write, as in r10, and in the control draw
  ``job_floor[e] <= '0`` stuck at 0 in the context's reset branch, which
  changes nothing, so no test can see it.
* The ten-cycle margin between the owners and the combiner's first energy is
  reasoned from the schedule and covered by the bench results, not by an
  assertion.
