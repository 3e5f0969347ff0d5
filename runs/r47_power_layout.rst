r47: layout of release 3.0 at the 1.0 outline
=============================================

The 3.0 copy (the 2.1 copy with ``eco/pmud_power.patch``) was synthesized and
laid out anew with ``make power-spares`` and the views with
``make power-views``, all at 8 threads. A whole run from synthesis to the
spared layout takes about five minutes. Each trial below decided one change.

.. list-table::
   :header-rows: 1

   * - Trial
     - What the reports showed
     - Change
   * - 1, the 1.0 settings
     - placed setup −67.1 ps, all of it in ``u_decide`` (``pair_value`` to
       ``shift_value``, 16 levels); synthesis laid that select out deeper
       than for 1.0
     - placement also repairs setup, as the compact outline does
       (``place_setup_repair``): +33.0 ps placed
   * - 2, the 1.0 clock script
     - the six macro clock pins now hang behind their gates, which the 1.0
       script cannot tie to a leaf
     - ``flow/cts_gated.tcl``: bank gates at the centroid of their
       registers' clock pins, each macro gate on the input net of the
       nearest leaf buffer
   * - 3, a macro gate at the pin
     - an ``ICGx5`` into the 25 fF SRAM clock pin gave 70 ps of slew at SS
     - a buffer of the leaf buffer's type after each macro gate; the gates
       then size to ``ICGx1`` or ``ICGx2`` at 11 to 19 ps
   * - 4, the 1.0 pin script
     - ``compare-lef-power`` failed on 207 east and south pins, which the
       1.0 script places by the placement
     - ``flow/pins_released.tcl`` puts those pins at the shapes of the 1.3
       abstract, to the database unit; the first try with ``place_pin``
       left 79 pins 1 nm deeper on M6 and M7
   * - 5, the resizer's power recovery
     - ``repair_timing -recover_power`` took back all 2,444 downsizes
       each time, since the worst slack moved by 2 ps
     - the stage picks its cells itself (60 ps of setup slack at the
       output), puts back cells on and beside failing paths until both
       floors hold with a 5 ps guard
   * - 6, the sign-off of trial 5
     - ``electrical`` failed: 15 nets over the 320 ps slew limit at SS,
       worst 340.4 ps
     - resized nets keep the limit less the flow's 15% slew margin; 64
       cells go back for slew, the worst slew is then 270.7 ps
   * - 7, the sign-off of trial 6
     - ``rtl`` failed: the sign-off's reading left the context's banks and
       the accumulators as memories whose write ports sit on several gated
       clocks
     - those arrays are packed in the 3.0 patch, in the order of the
       unpacked arrays, which also keeps ``make prove-power`` matching
       flop for flop
   * - 8, final
     - after the resynthesis of trial 7 the routed layout times at +7.8 ps
       (the flow's SS) on the input ports, under the 15 ps floor of the
       downsizing stage
     - the stage resizes nothing on a layout already under its floor and
       keeps the slack it was given (``sized/reports/downsize.txt``)

The setup margin
----------------

The worst paths are the input ports (``bs_data`` to ``u_capture.cap_data``).
Their budget counts from the register nearest the mean clock arrival, which
on 3.0 is a register behind a gate (``u_lane.g_lane[0].element[3][0]``,
330.8 ps at SS in the sign-off), while the capture column, ungated and next to
the clock pin, arrives about 26 ps earlier. The gated branches sit one gate
deeper and so raise the mean. The same paths carry four or five hold buffers
that the hold check at FF needs (the sign-off gives +11.9 ps hold with them),
and each costs about 40 ps at SS. A tighter tree skew (20 ps) and a tree that
may wait for late inputs (``-latency_for_inputs``) changed nothing, and a hold
margin of 10 ps in place of 15 gained 1.2 ps. On trial 5, before the
resynthesis, the same flow gave +24.9 ps, so the margin moves with the
netlist's placement. It was not brought back over 15 ps in this run.

.. list-table::
   :header-rows: 1

   * - Flow figure at SS / FF
     - Trial 5
     - Final
   * - placed setup
     - +30.2 ps
     - +12.7 ps
   * - routed setup, hold
     - +24.9 ps, +15.0 ps
     - +7.8 ps, +15.3 ps
   * - cells made smaller
     - 4,996 of 5,440 tried
     - none (under the floor)
   * - port registers from the mean arrival
     - 11.0 to 25.7 ps
     - 7.3 to 24.4 ps

Not checked here: the stage's floors are the flow's own timing at SS and FF,
not the sign-off's, which gives +3.4 ps setup and +13.1 ps hold on the final
layout (run r48).
