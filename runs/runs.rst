Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 °C) in the flow's own timing unless a row says sign-off.
Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / area
   * - r01 first synthesis
     - synthesis
     - met (synthesis estimate)
     -
     -
     -
     -
     - 72,636 cells, 10,163 µm²
   * - r02 first placement
     - global placement, ideal clocks
     - −94.8
     - −8.2
     - −8.8
     - not routed
     -
     - 58% placed utilization, 20,836 µm² with macros
   * - r03 stages split
     - global placement, ideal clocks
     - −4.7
     - −0.008
     -
     - not routed
     -
     - 71,846 cells, 58% placed utilization
   * - r04 coverage and mutants
     - RTL checks
     - 
     -
     -
     -
     -
     - coverage and mutation bars met
   * - r05 synthesis margin
     - global placement
     - −69.6
     - −1.2
     -
     - not routed
     -
     - 75,556 synthesized cells
   * - r06 first routed, whole sign-off
     - GDS, SIGNOFF FAIL
     - +16.8 (sign-off)
     - 0
     - −60.8 (shift, sign-off)
     - none real
     - 0 router, 21 deck markers
     - 86,866 cells, 59.5% utilization
   * - r07 retimed layout
     - GDS, timing checks
     - +31.7 (sign-off)
     - 0
     - +11.5 (sign-off)
     - none real
     - 0 router
     - 87,027 cells
   * - r08 final layout
     - GDS, partial sign-off
     - +8.6 (flow), slack check passed
     - 0
     - +15.0 (flow), slack check passed
     - none real
     - 0 router; deck not rerun
     - 86,788 cells, 60% utilization, SLVT 6.2%
   * - r09 SRAM clock buffers
     - GDS; DRC sample on r08 only
     - +6.6 (flow)
     - 0
     - +15.0 (flow)
     - none real
     - 0 router; r08 deck sample clean
     - 60% utilization
   * - r10 STATUS fix, ECO on extracted wires
     - GDS, whole sign-off, SIGNOFF PASS
     - +20.8 (sign-off)
     - 0
     - +14.5 (sign-off)
     - none real
     - 0 router; 0 beyond stock rules on 83 of 414 windows
     - 88,632 cells, 60.3% utilization, SLVT 7.3%
   * - r11 closure: rank stage, copies, frozen outline, host strip
     - GDS, whole sign-off; all passed but ``record`` (not recorded)
     - +39.6 (sign-off); placement −25.6
     - 0
     - +12.6 (sign-off)
     - none real
     - 0 router; 0 beyond stock rules on 83 of 414 windows
     - 90,406 cells, 61.0% utilization, SLVT 5.6%
   * - r12 whole sign-off from an empty build, recorded
     - GDS, whole sign-off, SIGNOFF PASS
     - +39.6 (sign-off)
     - 0
     - +12.6 (sign-off)
     - none real
     - 0 router; 0 beyond stock rules on 83 of 414 windows
     - 90,406 cells, 61.0% utilization, SLVT 5.6%
   * - r13 release sign-off
     - GDS, whole sign-off with the release bars, SIGNOFF PASS, nothing open
     - +39.6 (sign-off)
     - 0
     - +12.6 (sign-off)
     - none real
     - 0 router; 0 beyond stock rules on 83 of 414 windows
     - 90,406 cells, 61.0% utilization, SLVT 5.6%
   * - r14 release 1.1 copy: function checks
     - RTL checks on the patched copy
     -
     -
     -
     -
     -
     - coverage and mutation bars met
   * - r15 bound assertions
     - RTL checks and gate simulation of the r13 netlists
     -
     -
     -
     -
     -
     - record margin 8 cycles; mutants 30 of 30 and 18 of 20
   * - r16 release 1.1 ECO, recorded sign-off
     - ECO on the r13 layout, whole sign-off of the ECO with --record, SIGNOFF PASS
     - +29.8 (sign-off)
     - 0
     - +12.2 (sign-off)
     - none real
     - 0 router; 0 beyond stock rules on 83 of 414 windows
     - 90,821 cells (430 added, 15 removed, 0 moved or resized), 61.1% utilization, SLVT 5.7%
   * - r17 release sign-off of 1.0.1 and 1.1
     - empty build to GDS, both levels with the release bars, SIGNOFF PASS twice, nothing open
     - +39.6 and +29.8 (sign-off)
     - 0
     - +12.6 and +12.2 (sign-off)
     - none real
     - 0 router; 0 beyond stock rules on 83 of 414 windows
     - 90,406 and 90,821 cells, layouts equal to r13's and r16's
   * - r18 hand-off views against flat timing
     - views of 1.0 and 1.1 rewritten, harness on both
     - unchanged
     -
     - unchanged
     -
     -
     - layouts equal to r17's; views within 1.7 ps of flat timing on inputs, worse on outputs
   * - r19 sequence n_cs mutant
     - RTL checks: bench of both levels, proof on ``pmud_control``
     -
     -
     -
     -
     -
     - mutant proved equivalent unless two PRB starts are consecutive; bank alternation found
   * - r20 release 1.2 spare cells
     - spare groups on the r17 1.1 layout, sign-off in parts (placement, routing, power, frozen,
       slack), each passed
     - +29.5 (sign-off)
     - 0
     - +11.0 (sign-off)
     - none real
     - 0 router
     - 92,453 cells (1,632 spares added, 0 moved, resized or removed), 61.7% utilization
   * - r21 faults of 1.1 and the spare checks
     - faults check of ``pmud-eco`` alone; own checks on a copy of the spared build
     -
     -
     -
     -
     -
     - 4 of 4 ECO faults caught; spare checks pass, and each fails on its fault
   * - r22 recorded sign-off of release 1.2
     - ``pmud-spares`` whole sign-off with ``--record``: SIGNOFF PASS
     - +29.5 (sign-off)
     - 0
     - +11.0 (sign-off)
     - none real
     - drc passed (3 of 3)
     - 92,453 placed, 1,632 spares added, 0 moved, resized or removed
   * - r23 the release 1.2 views in the harness
     - ``make harness`` and ``make views-top`` on ``views/spares`` against the r20 spared layout
     -
     -
     -
     -
     - harness route: 0 violations
     - both pass; views within 0.3 ps of 1.1's, within 1.7 ps of flat on inputs, 4.6 to 18.8 ps more pessimistic on outputs
   * - r24 release sign-off of 1.1.1 and 1.2
     - ``make signoff`` with ``--release`` from an empty build, commit acb3b07: SIGNOFF PASS for
       ``pmud``, ``pmud-eco`` and ``pmud-spares``, own checks passed on all three
     - +39.6, +29.8, +29.5 (sign-off)
     - 0
     - +12.6, +12.2, +11.0 (sign-off)
     - none real
     - drc passed on each level (3 of 3)
     - layouts equal to r17's and r20's; 188 minutes
   * - r25 the release 1.3 bench case
     - the ``commit`` run's withdraw rounds on the 1.3 copy and, by ``make bench-known-fault``, on the
       1.2 RTL; six hand-planted mutants of the patch
     -
     -
     -
     -
     -
     - 12 of 12 runs pass on 1.3; ``commit`` fails on 1.2; 4 of 6 mutants killed, 2 argued equivalent
   * - r26 the bank selection proved
     - ``make prove-bank-selection`` on 1.3 and on 1.2, ``make prove-ncs-mutant-metal``
     -
     -
     -
     -
     -
     - pass on 1.3, fail on 1.2 (step 230 to 233); n_cs mutant proved with consecutive starts on 1.3
   * - r27 the metal-only stage of release 1.3
     - ``make metal-netlist-equiv``, ``make metal-eco`` and ``make compare-masks`` on the r20 layout
     - +20.6 (layout tool)
     - 0
     - +14.2 (layout tool)
     - none
     - 0 router
     - edited netlist equivalent to 1.3's; 11 spares, 23 nets on M2 to M5; 8 masks (V1 to M5) changed,
       no base layer

   * - r28 recorded sign-off of release 1.3
     - ``pmud-metal`` whole sign-off with ``--record``: SIGNOFF PASS; ``make metal-own-checks``
     - +29.5 (sign-off)
     - 0
     - +11.0 (sign-off)
     - none real
     - drc passed (one of the 31 checks)
     - 0 cells added, removed, moved or resized; 23 nets rerouted; 4 of 4 faults caught
   * - r29 release sign-off of 1.0.1, 1.1.1, 1.2 and 1.3
     - ``make signoff`` with ``--release`` from an empty build, commit 97b7976: SIGNOFF PASS for
       ``pmud``, ``pmud-eco``, ``pmud-spares`` and ``pmud-metal``, own checks passed on all four
     - +39.6, +29.8, +29.5, +29.5 (sign-off)
     - 0
     - +12.6, +12.2, +11.0, +11.0 (sign-off)
     - none real
     - drc passed on each level (3 of 3)
     - base digests and views equal to the committed ones; 116 minutes
   * - r30 the three 1.3 survivors proved
     - ``make prove-survivors`` on the 1.3 copy (PDR from reset), 8 min 17 s
     -
     -
     -
     -
     -
     - three mutants proved to change no output; each failing variant fails (steps 229, 231, 25);
       one assumption held by the new extra bench ``pmud_start_error_check``
   * - r31 walk-queue case on the 1.3 copy
     - ``make bench-walk-queue`` (case ``walk_queue``), outside the signed-off benches
     -
     -
     -
     -
     -
     - the fault shows: 4 of 12 starts dropped, PRB 10 gets 0 of 3 error words, ``error_overflow`` 0;
       the same on the 1.0 and 1.1 RTL; a listed miss
   * - r32 compact floorplan and global-route trial (release 2.0)
     - ``make compact-trial`` and ``make compact-ir`` on the placed compact layout, straps in
     - +25.1 placed (−62.2 in the first trial, before the placement setup repair)
     - 0
     - −6.6 placed
     - none on any layer
     -
     - regions at or under 63.1% at global placement; IR estimate 1.76% (south band, VSS)
   * - r33 recorded sign-off of release 2.0
     - ``pmud-compact`` whole sign-off with ``--record``: SIGNOFF PASS (30 passed); ``make compact-own-checks``,
       ``make harness`` and ``make views-top`` on the 2.0 views
     - +22.0 (sign-off)
     - 0
     - +14.9 (sign-off)
     - none
     - drc passed (one of the 30 checks)
     - 91,285 placed with 1,232 spares; die 32,840 µm²; IR 1.82%; 5 of 5 faults caught (4 of 5 in the first run)
   * - r34 release sign-off of 1.0.1 to 1.3 and 2.0
     - ``make signoff`` with ``--release`` from an empty build, commit c7521b5: SIGNOFF PASS for all five
       levels, own checks passed on all five
     - +39.6, +29.8, +29.5, +29.5, +22.0 (sign-off)
     - 0
     - +12.6, +12.2, +11.0, +11.0, +14.9 (sign-off)
     - none real
     - drc passed on each level
     - 1.0 to 1.3 DEFs and netlists equal to r29's byte for byte; 2.0 equal to r33's; 140 minutes
   * - r35 walk-queue cases at the ports (release 2.1)
     - ``scripts/walk_queue_case.py run --ports`` on the 2.0 and 2.1 RTL, and the drop-term mutants
     -
     -
     -
     -
     -
     - ``walk_queue`` and ``walk_queue_complete`` fail on 2.0 (F gets words from C's energies) and pass on
       2.1; ``walk_queue_boundary`` kills both count mutants; ``walk_jobs`` holds all three in one run
   * - r36 the 2.1 patch's bench
     - the twelve runs on the patched RTL (``signoff run --only design,bench``), model tests
     -
     -
     -
     -
     -
     - first run: ``commit`` alone fails (W1); with the patched model all twelve pass; 32 model tests pass
   * - r37 the 2.1 patch proved
     - ``make prove-walk`` (PDR from reset, shared flops), 1.5 to 4.1 min
     -
     -
     -
     -
     -
     - no output of framer, context and control changes while no start is dropped; four variants fail
   * - r38 metal-only stage of release 2.1
     - ``make compact-metal-eco`` on the routed 2.0 database, own checks, harness and block-only top
     - +18.2
     - 0
     - +15.1
     - none
     - 0 router violations
     - 7 spares of 3 groups, 16 nets on M2 to M5; base layers equal to 2.0's; patch paths +143 ps or more
   * - r39 recorded sign-off of release 2.1
     - ``pmud-compact-metal`` whole sign-off with ``--record``: SIGNOFF PASS (31 passed)
     - +19.9 (sign-off)
     - 0
     - +14.9 (sign-off)
     - none
     - drc passed
     - 91,285 placed, 0 added, moved or resized; IR 1.82%; mutants 30 of 30 and 18 of 20; 3 of 3 faults
   * - r40 release sign-off of 1.0.1 to 1.3.1, 2.0 and 2.1
     - ``make signoff`` with ``--release`` from an empty build, commit 9cdc23c: SIGNOFF PASS for all six
       levels, own checks passed on all six
     - +39.6, +29.8, +29.5, +29.5, +22.0, +19.9 (sign-off)
     - 0
     - +12.6, +12.2, +11.0, +11.0, +14.9, +14.9 (sign-off)
     - none real
     - drc passed on each level
     - every DEF and netlist equal to the working build's (r29, r33, r38); views equal; 194 minutes
   * - r41 local CI of release 2.0.1
     - ``.ci/run`` from a clean clone with an empty HOME, commit aa515ba, beside the release run
     -
     -
     -
     -
     -
     - 23 passed, 0 failed in 10.7 minutes (644 s); steps in pinned lanes
   * - r42 local CI on the final commit
     - ``.ci/run`` from a clean clone with an empty HOME, commit f345980, on a quiet machine
     -
     -
     -
     -
     -
     - 23 passed, 0 failed in 12.2 minutes (732 s); the 1.3 survivor proofs set the time
   * - r43 the n_cs mutant on the 2.1 control
     - ``make prove-ncs-mutant-walk`` (PDR from reset, consecutive starts allowed), 6.0 s
     -
     -
     -
     -
     -
     - proved on the 2.1 control with ``walk_drop`` free; the 1.2 control fails at step 232 and a
       mutant writing the active bank at step 4
   * - r44 power breakdown of the routed 1.3 layout
     - ``make power-breakdown`` on ``build/pmud_metal``, commit 7b303a5: gate-level activity of the workload, one
       layout session a window, load duty of the banks from the 2.1 RTL
     -
     -
     -
     -
     -
     - whole run 67.63 mW against the sign-off's 67.30 (+0.50%, the extraction); bursts 84.62 mW, gaps 56.65 mW;
       macro clock enables could save 17.2 mW, copy register and accumulators 6.5 mW
   * - r45 release 3.0 clock gates proved
     - ``make prove-power`` (PDR from reset, gates as enables, shared flops, macros cut at their pins), 153 s
     -
     -
     -
     -
     -
     - no output of combiner, context, control, buffer and UE table changes with ``scan_en`` low; 87 gates;
       three variants fail
   * - r46 the gating check of release 3.0
     - ``make power-gate-plan`` (2.1 RTL, 6 s) and ``make check-gating-power`` on the routed, spared
       3.0 netlist (six gate-level runs, 47.7 s)
     -
     -
     -
     -
     -
     - all 90 clock gates pulse in exactly their planned cycles in the six cases; an owner gate tied
       high fails "over its planned duty" while the bench passes
   * - r47 release 3.0 layout at the 1.0 outline
     - ``make power-spares`` and ``make power-views`` in eight trials, each deciding one change of the flow
     - +7.8 (flow)
     - 0
     - +15.3 (flow)
     - none before detailed routing
     - 0
     - 91,519 cells with 1,664 spares, 61.2% placed
   * - r48 release 3.0 sign-off on the working build
     - ``signoff run signoff/pmud_power.toml`` (and ``--record``), own checks, harness and block-only top
     - +3.4 (sign-off)
     - 0
     - +13.1 (sign-off)
     -
     - 0
     - 37.5 mW on the workload against 60.5 mW; IR 1.11%; all checks passed
   * - r49 local CI on df23084
     - ``.ci/run`` from a clean clone with an empty HOME, commit df23084, beside the 3.0 record sign-off
     -
     -
     -
     -
     -
     - 30 passed, 0 failed in 13.7 minutes (822 s); the 1.0 source checks set the time
   * - r50 the mends at the ports and their tests
     - RTL runs of the 2.2 bench's ``commit`` and ``hreset`` cases on the 2.2, 3.0, 2.1, 1.3 and 1.0 RTL;
       ``make bench-ports-fault``, ``make prove-power``, ``make power-gate-plan``
     -
     -
     -
     -
     -
     - both tests fail on 2.1 and 1.3 (and, as cases of their own, on 1.0) and pass on 2.2 and 3.0;
       the 3.0 gates equal the ungated 2.2 copy
   * - r51 static drop at the rated throughput
     - ``signoff run --only power,ir`` over the second slot's burst on the first 2.2 and 3.0 layouts;
       ``make ir-window`` on grid variants; both layouts again with the chosen additions
     - +16.1 (2.2), +10.0 (3.0), flow
     - 0
     - +15.2 (2.2), +15.4 (3.0), flow
     - none
     - 0
     - old grids 2.26%/2.88% (2.2) and 2.45% on VSS (3.0) over the burst; two VSS straps on M8, and
       in 2.2 one strap of each net on M5
   * - r52 release 2.2 sign-off on the working build
     - ``signoff run signoff/pmud_compact_ports.toml --record``, ``make ports-compact-own-checks``
     - +22.7 (sign-off)
     - 0
     - +8.5 (sign-off)
     -
     - 0
     - 90,192 cells with 1,296 spares; 83.5 mW and 1.56% over the burst; all checks passed
   * - r53 release 3.0 with the mends, sign-off on the working build
     - ``signoff run signoff/pmud_power.toml --record``, ``--only faults`` after a fault's needs were
       completed, ``make power-own-checks``, ``make power-breakdown``
     - +5.8 (sign-off)
     - 0
     - +14.7 (sign-off)
     -
     - 0
     - 95,358 cells with 1,632 spares; 58.95 mW and 1.65% over the burst, 37.9 mW over the run
   * - r54 release run of 2.2 and 3.0
     - clean clone of bb5429a, empty build: every level's layout and views built; ``signoff run --release``
       of ``pmud-compact-ports`` and ``pmud-power``; own checks of both
     - +22.7, +5.8 (sign-off)
     - 0
     - +8.5, +14.7 (sign-off)
     -
     - 0
     - both SIGNOFF PASS with the release bars; every committed view and digest of the eight levels equal
       to the rebuilt one; 2.2 and 3.0 byte for byte those of r52 and r53; 85 minutes
   * - r55 static drop of 1.3.1 and 2.1 over a burst
     - ``signoff run --only power,ir`` on the r54 build, from copies of the two levels' configurations with the
       burst window added
     -
     -
     -
     -
     -
     - 1.3.1: 2.76% on VSS at 84.1 mW; 2.1: 2.82% on VSS and 2.38% on VDD at 83.1 mW; a known miss of those releases
   * - r56 local CI on f4e3052
     - ``.ci/run`` from a clean clone with an empty HOME, commit f4e3052, on a quiet machine
     -
     -
     -
     -
     -
     - 36 passed, 0 failed in about 11 minutes; the 1.3 survivor proofs set the time
   * - r57 the AHB completion on the bus's HREADY, its test and a probe
     - RTL runs of the 2.2 copy's bench with HREADY carried 0.6 ns late, on the new and the r52 RTL;
       ``make bench-ports-race-fault``, ``make bench-ports-fault``, ``make power-gate-plan``; a probe
       of ``STATUS_CLEAR`` met by the fabric reset, not kept
     -
     -
     -
     -
     -
     - the 27 new ``hreset`` rounds fail on the r52 RTL and pass on the new; all twelve runs pass;
       a command write ending with OKAY less than about 0.7 ns before the fall is dropped
   * - r58 release 2.2 laid out again, sign-off on the working build
     - ``make ports-compact-views`` and its digests at 8 threads; ``signoff run
       signoff/pmud_compact_ports.toml --record``; own checks; harness and views-top
     - +20.2 (sign-off)
     - 0
     - +14.5 (sign-off)
     -
     - 0
     - 94,007 cells with 1,232 spares; 83.4 mW and 1.62% over the burst; all checks passed
   * - r59 release 3.0 laid out again, sign-off on the working build
     - ``make power-views`` and its digests at 8 threads; ``signoff run signoff/pmud_power.toml
       --record``; own checks; ``make power-breakdown``; harness and views-top
     - +13.5 (sign-off)
     - 0
     - +12.3 (sign-off)
     -
     - 0
     - 93,397 cells with 1,696 spares; 58.79 mW and 1.88% over the burst, 37.9 mW over the run
   * - r60 release run of 2.2 and 3.0
     - clean clone of 1d7aa45, empty build: every level's layout and views built; ``signoff run --release``
       of ``pmud-compact-ports`` and ``pmud-power``; own checks of both
     - +20.2, +13.5 (sign-off)
     - 0
     - +14.5, +12.3 (sign-off)
     -
     - 0
     - both SIGNOFF PASS with the release bars; every committed view and digest of the eight levels equal
       to the rebuilt one; figures those of r58 and r59; 88 minutes
   * - r61 local CI on 3e35c21
     - ``.ci/run`` from a clean clone with an empty HOME and an empty environment (``env -i``), commit
       3e35c21
     -
     -
     -
     -
     -
     - 37 passed, 0 failed in 19 minutes (17:04 to 17:23 UTC), with ``bench-ports-race-fault`` (67 s);
       the 1.3 survivor proofs set the time (679 s)
   * - r62 transfers held through both resets: the mend in RTL and its test
     - RTL runs of the 2.3 copy's bench (twelve runs) and ``make bench-resets-fault`` on the 2.2 and
       2.3 RTL; ``make prove-power-resets``, ``make power-resets-source-check``, ``make
       power-resets-gate-plan``; a probe of a power-up with HREADY following the slave
     -
     -
     -
     -
     -
     - each kind of round with both resets fails on the 2.2 RTL (pair 20, error 20, other slave 17
       failures) and passes on 2.3; the proof passed in 368 s
   * - r63 release 2.3 laid out, sign-off on the working build
     - ``make resets-compact-views`` and its digests at 8 threads; ``signoff run
       signoff/pmud_compact_resets.toml --record``; own checks; harness and views-top
     - +7.2 (sign-off)
     - 0
     - +14.7 (sign-off)
     -
     - 0
     - 92,522 cells with 1,216 spares; 83.19 mW and 1.62% over the burst; all checks passed
   * - r64 release 3.1 laid out, sign-off on the working build
     - ``make power-resets-views`` and its digests at 8 threads; ``signoff run
       signoff/pmud_power_resets.toml --record``; own checks with the gating check; harness and views-top
     - +12.9 (sign-off)
     - 0
     - +14.5 (sign-off)
     -
     - 0
     - 94,770 cells with 1,616 spares; 59.27 mW and 1.98% over the burst; all checks passed
   * - r65 local CI on 788c433
     - ``.ci/run`` from a clean clone with an empty HOME and an empty environment (``env -i``), commit
       788c433
     -
     -
     -
     -
     -
     - 50 passed, 0 failed in 15 minutes (19:37 to 19:52 UTC), with ``bench-resets-fault`` (75 s),
       the 3.1 flow through spares (207 s) and ``prove-power-resets`` (354 s); the 1.3 survivor proofs
       set the time (406 s)
   * - r66 release run of 2.3 and 3.1
     - clean clone of ad8a4c5, empty build: every level's layout and views built; ``signoff run --release``
       of ``pmud-compact-resets`` and ``pmud-power-resets``; own checks of both
     - +7.2, +12.9 (sign-off)
     - 0
     - +14.7, +14.5 (sign-off)
     -
     - 0
     - both SIGNOFF PASS with the release bars; every committed view and digest of the ten levels equal
       to the rebuilt one; 2.3 and 3.1 layouts equal to the working build's; 64 minutes
   * - r67 probe: the compute reset falling before the fabric reset
     - the 158 rounds with both resets on a scratch copy of the 2.3 sources whose bench lets ``rst_n``
       fall 0.9 ns before ``hresetn``; the 2.3 and 2.2 RTL; not kept
     -
     -
     -
     -
     -
     - all twelve runs pass on 2.3; each kind of round fails on 2.2 (20, 20 and 16 failures)
   * - r68 power-up on a bus whose HREADY is the slave's own: the mend in RTL and its test
     - RTL runs of the 2.4 copy's bench (twelve runs, with coverage and mutants), ``make
       bench-powerup-fault`` on the 2.3, 2.2 and 2.4 RTL, the four-state reset check in three bus variants
       on the 2.2, 2.3 and 2.4 netlists, ``make power-powerup-window``
     -
     -
     -
     -
     -
     - the power-up fails on the 2.3 RTL from the all-ones start and 9 of 16 random starts in each
       order and passes on 2.4 from all 17; the four-state check fails the 2.3 netlist on the slave's
       own bus and passes 2.2 and 2.4
   * - r69 release 2.4 laid out, sign-off on the working build
     - ``make powerup-compact-views`` and its digests at 8 threads; ``signoff run
       signoff/pmud_compact_powerup.toml --record``; own checks; harness and views-top
     - +24.6 (sign-off)
     - 0
     - +12.7 (sign-off)
     -
     - 0
     - 91,783 cells with 1,248 spares; 83.13 mW and 1.59% over the burst; all checks passed
   * - r70 release 3.2 laid out, sign-off on the working build
     - ``make power-powerup-views`` and its digests at 8 threads; ``signoff run
       signoff/pmud_power_powerup.toml --record``; own checks with the gating check; ``make
       prove-power-powerup``; harness and views-top
     - +26.2 (sign-off)
     - 0
     - +12.0 (sign-off)
     -
     - 0
     - 93,781 cells with 1,648 spares; 58.23 mW and 1.83% over the burst; all checks passed
   * - r71 local CI on 120365b
     - ``.ci/run`` from a clean clone with an empty HOME and an empty environment (``env -i``), commit
       120365b
     -
     -
     -
     -
     -
     - 64 passed, 0 failed in 18 minutes (23:40 to 23:58 UTC), with ``bench-powerup-fault``, the 3.2
       flow through spares (207 s) and the 2.4 reset check on both buses; the 1.3 survivor proofs set
       the time (469 s). The first attempt, on 7998ad5, failed 28 steps: from an empty environment bash
       left its default search path unexported, so the tools that the steps start were not found;
       commit 120365b exports it
   * - r72 release run of 2.4 and 3.2
     - clean clone of 36dc44a, empty build: every level's layout and views built; ``signoff run --release``
       of ``pmud-compact-powerup`` and ``pmud-power-powerup``; own checks of both
     - +24.6, +26.2 (sign-off)
     - 0
     - +12.7, +12.0 (sign-off)
     -
     - 0
     - both SIGNOFF PASS with the release bars; every committed view and digest of the twelve levels equal
       to the rebuilt one; 2.4 and 3.2 layouts equal to the working build's; 84 minutes (a first attempt
       filled the disk and was discarded)
