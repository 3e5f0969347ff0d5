r44: power breakdown of the routed 1.3 layout over the workload
================================================================

The next release has to cut the block's power on the sign-off's workload by
10% or more (from 67.3 mW to 60.5 mW at most) with clock gates. Before the RTL
changes we want to know where the 67.3 mW of the routed 1.3 layout go, and
what each gate could take off. ``make power-breakdown`` answers this on
``build/pmud_metal`` (run here on commit 7b303a5), and it takes another layout
folder, sign-off folder and source copy through ``BREAKDOWN_LAYOUT``,
``BREAKDOWN_SIGNOFF`` and ``BREAKDOWN_COPY``.

How the figures are made
------------------------

The workload case runs three slots, each a table write, a commit and 36 PRBs
back to back. A burst runs from a slot's first beat on ``bs_valid`` to its
last result word on ``res_valid``, both inclusive, and every other cycle
belongs to the gaps. An RTL run of the 1.3 copy finds the windows:

.. list-table::
   :header-rows: 1

   * - Slot
     - Cycles
     - Beats
     - Words
   * - 1
     - 7,020 to 11,782
     - 4,608
     - 119
   * - 2
     - 19,363 to 24,123
     - 4,608
     - 141
   * - 3
     - 31,482 to 36,240
     - 4,608
     - 137

The bursts hold 14,283 of the run's 36,640 cycles (39%, 11.63 µs of
29.82 µs). A slot starts where the beats pause for more than 1,024 cycles,
and the two words that the netlist's random start puts out before reset
belong to no slot.

The activity comes from a gate-level run of ``6_final.v`` with the kit's
cell models (the LVT and SLVT copies made from the RVT ones) and the copy's
macro models, in the simulator's compiled two-state mode with random
initial values. We first let the simulator write SAIF itself, but it left
out every escaped net name (69,432 of the 96,938 wires) and ran at about
30 cycles a second. The script therefore binds a counter into the netlist's
top that samples all 97,563 nets and port bits twice a cycle, a quarter
period after each clock edge, and keeps toggles and high samples up to
each window edge. The run took under two minutes including the build. The
bench passed, and the gate-level run saw the same three windows, cycle for
cycle, as the RTL run. Glitches are left out, as in the sign-off's own
activity. The script writes one SAIF file a window with every cell pin
taking its net's counts. Each of the three is read into one layout session
with the sign-off's power settings (TT Liberty of all three flavours, the
sign-off's macro Liberty, its port loads and drivers, no clock, the layout's
own extraction ``6_final.spef``). Every one of the 362,735 signal pins was
annotated in each window.

Each instance is classed from the netlist. Every buffer, inverter and clock
gate reached from ``clk`` or ``hclk`` before a clock pin is clock network,
the flops are sequential, the six SRAMs are macros and the rest, fill and
taps included, is combinational. The 15 mW of ``[power.macro_mw]`` is added
to the macros. Units come from the first part of an instance name (the
flattened names hold escaped dots, such as ``u_combine.acc[0][0][0]``). The
tree's buffers go to the clock tree, and the buffers that the layout named
on its own (``hold``, ``rebuffer``, ``remap``) go to the unit of whatever
drives them.

Breakdown by kind
-----------------

The sign-off's own per-instance table, grouped this way, gives its figures
exactly (difference 0.000 mW in each kind). Power in mW, energy in nJ:

.. list-table::
   :header-rows: 1

   * - Kind
     - Whole run
     - Bursts
     - Gaps
     - Sign-off
   * - Clock network
     - 9.93
     - 12.11
     - 8.54
     - 9.73
   * - Sequential
     - 16.41
     - 22.53
     - 12.35
     - 16.38
   * - Combinational
     - 5.46
     - 13.80
     - 0.14
     - 5.37
   * - Macro (15.0 of it fixed)
     - 35.83
     - 36.16
     - 35.61
     - 35.82
   * - Total
     - 67.63
     - 84.62
     - 56.65
     - 67.30
   * - Energy
     - 2,017.0
     - 983.8
     - 1,030.8
     - 2,007.1

The whole run is 67.630 mW against the sign-off's 67.296 mW, +0.50% with a
tolerance of 2%. The difference is the extraction. With the sign-off's own
TT parasitics in place of ``6_final.spef`` (a fourth session of the target)
the same activity gives 67.295 mW (−0.002%), and the internal and leakage
power agree in both cases. The layout's extraction gives 3.6% more
switching power. The bursts and gaps add up to 2,014.6 nJ against the whole
run's 2,017.0 nJ (−0.12%, tolerance 0.5%). The small remainder comes from
state-dependent internal and leakage power, which is not linear in the duty.

In the gaps, almost all power is paid by clocks that run freely: the macros'
clock pins, the flops' clock pins and the tree. Combinational power falls to
0.14 mW there.

Breakdown by unit
-----------------

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - Whole run
     - Bursts
     - Gaps
     - Sign-off
   * - ``u_buffer`` (four macros)
     - 14.86
     - 16.55
     - 13.79
     - 14.83
   * - clock tree
     - 9.93
     - 12.11
     - 8.54
     - 9.72
   * - ``u_uetable`` (two macros)
     - 6.89
     - 6.89
     - 6.88
     - 6.88
   * - ``u_combine``
     - 5.53
     - 6.47
     - 4.94
     - 5.51
   * - ``u_lane``
     - 5.10
     - 12.52
     - 0.21
     - 5.05
   * - ``u_context``
     - 4.04
     - 4.05
     - 4.06
     - 4.04
   * - ``u_despread``
     - 2.78
     - 6.13
     - 0.60
     - 2.76
   * - ``u_capture``
     - 0.96
     - 1.54
     - 0.59
     - 0.95
   * - ``u_control``
     - 0.86
     - 0.86
     - 0.86
     - 0.86
   * - ``u_decide``
     - 0.65
     - 0.93
     - 0.47
     - 0.65
   * - ``u_cdc``
     - 0.37
     - 0.36
     - 0.38
     - 0.37
   * - top level
     - 0.34
     - 0.86
     - 0.01
     - 0.34
   * - ``u_framer``
     - 0.21
     - 0.23
     - 0.21
     - 0.21
   * - ``u_ahb``, resets, spares
     - 0.12
     - 0.12
     - 0.12
     - 0.12

These columns leave out the 15 mW of ``[power.macro_mw]``. The gated lane
and despreader drop to 0.21 and 0.60 mW in the gaps. The combiner and the
context keep 4.9 and 4.1 mW, because their registers are clocked every cycle.

Register banks and load duty
----------------------------

The duty comes from an RTL run of the 2.1 copy's bench with a monitor that
samples every bank's load condition once a cycle. A bank's flops are found
by name in the 1.3 netlist. Its clock-pin power is read from a second pass of
the whole-run session, in which every other pin of the flops and macros is
held still at its duty. The leaf share is the power of each clock-tree leaf
buffer times the bank's part of that leaf's sinks. The bank's own leaves
are the leaf buffers that feed nothing else. The reset held for 21 cycles
counts as a load in every bank that resets.

.. list-table::
   :header-rows: 1

   * - Bank
     - Flops
     - Flop power (mW)
     - Clock pins (mW)
     - Leaf share (mW)
     - Load cycles, bursts / gaps
     - Duty, bursts / gaps / whole
   * - accumulators, 48 of 30 (min, mean, max)
     - 1,440
     - 2.180
     - 2.163
     - 1.149
     - 882 to 923 / 21
     - 6.2, 6.4, 6.5% / 0.09% / 2.46, 2.54, 2.58%
   * - copy register, 12 slices of 120
     - 1,440
     - 2.182
     - 2.176
     - 1.151
     - 108 / 21 each
     - 0.76% / 0.09% / 0.35%
   * - context set 0 records
     - 756
     - 1.085
     - 1.083
     - 0.583
     - 205 / 21
     - 1.44% / 0.09% / 0.62%
   * - context set 1 records
     - 756
     - 1.088
     - 1.085
     - 0.583
     - 192 / 21
     - 1.34% / 0.09% / 0.58%
   * - context set 0 and 1 owners
     - 144 each
     - 0.212 each
     - 0.211 each
     - 0.113, 0.112
     - 259, 246 / 21
     - 1.8%, 1.7% / 0.09% / 0.76%, 0.73%
   * - context set 0 and 1 noise
     - 96 each
     - 0.147, 0.146
     - 0.146 each
     - 0.076, 0.077
     - 162 / 21
     - 1.13% / 0.09% / 0.50%
   * - context set 0 and 1 parameters
     - 60 each
     - 0.090 each
     - 0.090 each
     - 0.050, 0.048
     - 54 / 21
     - 0.38% / 0.09% / 0.20%
   * - context free ranks, each set
     - 48 each
     - 0.072, 0.071
     - 0.070 each
     - 0.036, 0.040
     - 54 / 0
     - 0.38% / 0 / 0.15%
   * - context job entries 0 to 3
     - 60 each
     - 0.090 each
     - 0.090 each
     - 0.046 each
     - 27 / 21
     - 0.19% / 0.09% / 0.13%
   * - context entry registers
     - 112
     - 0.170
     - 0.163
     - 0.084
     - 648 / 21
     - 4.5% / 0.09% / 1.8%
   * - control parameters
     - 61
     - 0.094
     - 0.094
     - 0.050
     - 0 / 24
     - 0 / 0.11% / 0.07%
   * - control sequence tables
     - 122
     - 0.181
     - 0.181
     - 0.094
     - 0 / 66
     - 0 / 0.30% / 0.18%
   * - framer start registers
     - 97
     - 0.153
     - 0.154
     - 0.078
     - 108 / 0
     - 0.76% / 0 / 0.29%
   * - command data (``u_cdc.cmd_data``)
     - 139
     - 0.206
     - 0.203
     - 0.106
     - 8 / 433
     - 0.06% / 1.9% / 1.2%
   * - status hold
     - 32
     - 0.048
     - 0.048
     - 0.025
     - 3 / 4
     - 0.02% / 0.02% / 0.02%
   * - error queue words
     - 192
     - 0.296
     - 0.296
     - 0.147
     - 0 / 21
     - 0 / 0.09% / 0.06%
   * - result word
     - 64
     - 0.095
     - 0.094
     - 0.067
     - 397 / 21
     - 2.8% / 0.09% / 1.1%
   * - buffer macros, each of 4 (``ce``)
     - macro
     - 3.44 to 3.52
     - 3.305
     -
     - 6,912 / 0
     - 48.4% / 0 / 18.9%
   * - UE table macro 0 and 1 (``ce``)
     - macro
     - 3.435, 3.447
     - 3.305
     -
     - 266, 498 / 151, 276
     - 1.9%, 3.5% / 0.7%, 1.2% / 1.1%, 2.1%
   * - decision gate (enable)
     -
     -
     -
     -
     - 1,153 / 21
     - 8.1% / 0.09% / 3.2%
   * - lane gate (enable)
     -
     -
     -
     -
     - 13,842 / 21
     - 96.9% / 0.09% / 37.8%
   * - despreader gate (enable)
     -
     -
     -
     -
     - 13,827 / 21
     - 96.8% / 0.09% / 37.8%

As a share of the cycles in which any bank of its kind loads, an accumulator
loads in 13.2% to 13.8% of the 6,818 accumulator cycles, each copy slice in
all 129 copy cycles, and a buffer macro in 47% of the 14,637 cycles with any
macro enabled. ``banks.tsv`` gives every bank with both shares.

Every condition matches the 2.1 RTL, with these notes. The accumulator's
``else`` branch loads ``updated``, which is its own value unless
``entry_hit``, so it holds in the other cycles. Within a context set, a
record's data loads only for the record that ``rec_count`` names, and an
owner only for its taken shifts (at the load) or its free shifts (at
``fin_stage == 1``), so the set-wide conditions are the ones a set-wide gate
would use. In the control, ``table_u_0`` and ``table_ncs_0`` load with
``active_bank`` high and the ``_1`` tables with it low, and each ``n_cs``
nibble only at its symbol. ``free_rank_q`` has no reset. The existing gates'
enables are ``gate_enable`` in the decision and the ``en`` of the lane's and
despreader's clock gates.

The 16-flop enable registers of the netlist (``$_DFFE`` and ``$_SDFFE``
names, ``enable_groups.tsv``) that no bank above covers are
``u_cdc.command_hold``, ``u_cdc.hstatus``, ``u_ahb.table_word``,
``u_ahb.noise_floor`` and ``u_ahb.threshold`` on ``hclk``, the sequence
generator's ``x1``, ``x2_group`` and ``x2_shift`` (31 flops each, loaded at
its start and while it runs), and ``u_decide.floor`` and
``u_decide.threshold``, which sit behind the decision's gate already. Their
duty was not measured.

Estimated savings
-----------------

A gated bank saves its flops' clock-pin power and its share of the leaf
buffers in every cycle that it does not load, so saving ≈ (1 − duty) × (clock
pins + leaf share), with the duty of the window. A gated macro clock saves
its clock pin's 1.345 pJ an edge in every cycle without ``ce``. The fixed
15 mW of ``[power.macro_mw]`` is not touched. A clock gate costs about
1.2 µW, the mean of the three gates in the sign-off's table, before its
enable logic.

.. list-table::
   :header-rows: 1

   * - Measure
     - Gates
     - Whole run (mW)
     - Bursts (mW)
     - Gaps (mW)
   * - buffer macro clocks on ``ce``
     - 4
     - 10.72
     - 6.82
     - 13.22
   * - UE table macro clocks on ``ce``
     - 2
     - 6.50
     - 6.43
     - 6.55
   * - copy register slices
     - 12
     - 3.31
     - 3.30
     - 3.32
   * - accumulators
     - 48
     - 3.23
     - 3.10
     - 3.31
   * - context set 1 records
     - 1
     - 1.66
     - 1.65
     - 1.67
   * - context set 0 records
     - 1
     - 1.66
     - 1.64
     - 1.66
   * - error queue words
     - 1
     - 0.44
     - 0.44
     - 0.44
   * - context owners, noise, parameters, free ranks, jobs, entry (both sets)
     - 13
     - 2.37
     - 2.35
     - 2.38
   * - control, framer, command, status, result registers
     - 6
     - 1.19
     - 1.19
     - 1.19

All measures together would take 31.1 mW off the 67.6 mW. The two macro
measures alone give 17.2 mW, and the copy register and the accumulators
6.5 mW with 60 gates. The gate cost of all 88 gates is about 0.1 mW.

Checks
------

The target ran in 146 s (RTL runs 1 s each, gate-level build and run about
110 s, four layout sessions 8 to 13 s each), and again in 197 s on commit
7b303a5 beside another layout job, with the same figures. ``make power-breakdown-cases``
feeds the report a bursts table with one buffer macro's row ten times too
high, which fails the window sum (+17.85% against 0.5%), and a sign-off
table with ``clkbuf_0_clk`` doubled, which fails the classification sum
(clock 9.7401 against 9.7254 mW). Both failed as they must (2 passed,
0 failed). The report also fails when a session leaves a pin unannotated,
when a window's instances differ from the sign-off's, or when a bank has no
flop or no load condition.

Not checked
-----------

The gate-level activity has no glitches and samples twice a cycle, so a net
that toggles and returns between two samples counts nothing. The duty comes
from the 2.1 RTL and the power from the 1.3 layout. The two RTLs differ only
in the walk-queue drop, and the 2.1 run found the same three windows, but
whether it dropped a start was not looked at. The savings are
estimates from the clock-pin model, with no gate placed, no tree rebuilt and
no enable logic priced. The fixed macro figure and the macros' Liberty are
what the sign-off uses, not a measured SRAM.
