r16: the release 1.1 ECO on the 1.0 layout
==========================================

Release 1.1 puts the noise reference into bits 30:16 of the result word
(specification, "Noise reference field (release 1.1)") and is made as an ECO
on the routed 1.0 database of run r13 (specification, "ECO on the layout").
The recorded sign-off ran on commit f3fc6ea, on the ECO layout that ``make
eco-update-views`` built there on top of the 1.0 build of runs r12 and r13,
with

::

   signoff run signoff/pmud_eco.toml -D build=build/pmud -D eco=build/pmud_eco -j 10 --record

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 802 s
           note: placement: frozen.except allows 15 changes
           note: clock_tree: frozen.except allows 60 changes
   PASS  electrical   13 of 13 items passed, 995 s
   PASS  slack        45 of 45 items passed, 1012 s
   PASS  gatesim      24 of 24 items passed, 1019 s
   PASS  equiv        6 of 6 items passed, 1167 s
   PASS  drc          3 of 3 items passed, 2133 s
   PASS  mutants      2 of 2 items passed, 2155 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_prb_cycles=128 bench_latency_cycles=18 synth_cells=73237
   cell_area_um2=13168 power_mw=67.291 setup_slack_ns=0.029839 hold_slack_ns=0.012182
   SIGNOFF PASS pmud-eco: 30 passed; not applicable: antenna, levels, faults, record

``make eco-own-checks`` passed on the same layout and copy: all 28 chains
shift exactly their length (569 flops at most), no output is unknown after
reset on either ECO netlist, every target is met (SLVT 5.7%), the bound
assertions pass on the patched copy with a smallest record margin of 8
cycles, and the floorplan check passes with the ECO allowance
(``--eco-flops 15``) and fails without it ("clk chains range from 553 to
569 flops"). The equivalence checker proves the ECO's routed netlist equal to
the patched RTL (``make eco-equiv``: "EQUIVALENT").

What the ECO touched
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (sign-off ``frozen`` and ``reports/eco_changes.txt``)
   * - registers
     - 60 new (``s4_reference`` to ``s7_reference``), 15 with a new next
       state (result bits 30 to 16), 34 ``s3_operand`` flops behind a new
       select
   * - cells added
     - 430: the 60 new flops, 229 cells copied from the patched netlist
       (50 of them in the host strip), 73 of the operand select, 30 buffers
       on 1.0 nets (22 for nets with several new loads, 4 chain entries and
       4 scan enables) and 38 repair buffers
   * - cells removed
     - 15, the AND gates that held result bits 30 to 16 at zero
   * - cells moved, resized
     - 0, 0
   * - 1.0 nets with changed pins
     - 172 (``eco_changes.txt``), routed again in full
   * - nets rerouted
     - 688 (sign-off), the changed 1.0 nets, the new nets and neighbours
       whose wires the router moved
   * - clock
     - 15 leaves of the decision's gated tree, 4 new sinks each
   * - scan
     - chains 19 to 22 take one 15-flop stage each: 568 to 569 flops

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r13)
     - 1.1 (r16)
   * - setup, SS (sign-off)
     - +39.6 ps
     - +29.8 ps
   * - hold, FF (sign-off)
     - +12.6 ps
     - +12.2 ps
   * - result ports ``res_*``, SS (stage table)
     - +190.7 ps
     - +190.7 ps
   * - placed cells
     - 90,406
     - 90,821
   * - utilization
     - 61.0%
     - 61.1%
   * - power, static IR drop
     - 67.3 mW, 1.49%
     - 67.3 mW, 1.49%
   * - clock skew, port skew, clock slew
     - 25.6, 8.0, 16.0 ps
     - 25.1, 7.7, 21.4 ps
   * - mutants (all, control)
     - 28 of 30, 18 of 20
     - 30 of 30, 18 of 20 (with the extra bench)

The decision's rows of the stage table on the ECO database (``make
eco-stage-table``, data path after clock-to-Q without derate against 580 ps;
slack in the layout tool's timing):

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.0 delay, slack
     - 1.1 delay, slack
     - 1.1 worst endpoint
   * - t+13 winner
     - 560.9 ps, 73.2 ps
     - 608.2 ps, 20.7 ps
     - ``s3_operand[31]/D``, through the new select
   * - t+14 slice products and reference field
     - 553.7 ps, 82.3 ps
     - 611.3 ps, 31.1 ps
     - ``s4_reference[9]/D``, the exponent search and shift
   * - t+15 pair sums
     - 551.1 ps, 95.3 ps
     - 545.0 ps, 89.6 ps
     - ``u_mult.pair_sum[0][41]/D``
   * - t+16 product
     - 556.1 ps, 92.6 ps
     - 558.2 ps, 84.7 ps
     - ``u_mult.product[46]/D``
   * - t+17 compare
     - 562.1 ps, 95.5 ps
     - 563.2 ps, 90.0 ps
     - ``s7_detected/D``
   * - t+18 result register
     - 466.4 ps, 167.2 ps
     - 471.3 ps, 145.4 ps
     - ``res_data[63]/D``

Stages t+13 and t+14 now run 28 and 31 ps over the 580 ps budget, which the
40 ps of routing growth in the specification covers. The worst setup path of
the block is now the operand select (+29.8 ps at sign-off against +39.6).

What failed on the way
----------------------

* The first script set dont_touch on every 1.0 cell before the edits, and the
  database refused to disconnect a D pin (ODB-0370). The flag now goes on
  after the edits, for repair only.
* The chain walk stopped early (chains read 22 to 480 flops), because hold
  repair had put inverter pairs and strings of up to 20 buffers between
  flops. It now searches breadth first through buffers and inverters, as the
  floorplan check does, and finds 553 and 554.
* With the 1.0 cells back to their placed status during repair, repair moved
  one of them by a site (``u_context._09095_``, 0.054 µm), which the trial
  frozen check reported. The cells now stay locked until the routes are
  done, and the script stops if any 1.0 cell moved.
* Hold on a chain entry was +9.6 ps in the flow, on a 1.0 net that repair
  could not touch. Each entry now has a buffer of its own.
* The first whole ECO sign-off (not recorded) failed parasitics on 145 nets,
  whose new cells had been named without the escaped bus brackets that the
  1.0 database keeps, and power and IR, whose workload was named as in 1.0.
  It read hold +7.8 ps at FF on a shift path between two leaves, so the new
  flops of one leaf now sit together in their chain and the new paths' hold
  repair keeps 10 ps more in hand.
* The first record run failed electrical: 447 ps of slew on the new flops'
  SE pins (limit 320 ps), since each group had joined a 1.0 scan-enable net
  that repair could not touch and function mode hides. Each group now takes
  its scan enable from a new buffer, and repair sees scan_en free as in the
  1.0 flow. The run was stopped and repeated; the figures above are from the
  repeat.

Not covered: the R above :math:`2^{30}` cases run in the model's tests
only, since no bench input reaches them (run r14). The sign-off compares the
RTL-to-netlist points of the new select on random cycles (1,063 of 46,403
points rest on them, 1,058 in 1.0). The sequence ``n_cs`` mutant still
survives the sign-off's draw (run r15).
