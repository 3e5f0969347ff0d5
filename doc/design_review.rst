Design review
=============

The plan was reviewed against the requirements before design work, once in
three parts (ordinary operation; limits, errors and mode changes; budgets) and
a second time by case. Each row is a fault that a concrete case showed, with
the fix that went into the specification and the test or run that covers it.
Bench runs are named by their ``+test`` value.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With back-to-back PRBs, PRB p+2's table walk overwrote the context
       that PRB p's last vectors and results still used.
     - high
     - Two context sets selected by a tag that travels with each vector; a
       set is freed after its PRB's last accumulate; per-UE decision records
       latched with the accumulator copy.
     - ``context``: back-to-back PRBs whose UEs, shifts and subsets all differ
       from their neighbours'.
   * - R2
     - A commit shortly before a PRB start swapped in a slot whose sequence
       table needed up to 3,839 LFSR steps; software could overwrite a
       committed table; a second commit had no outcome.
     - high
     - The commit fills a shadow sequence table within 1,024 cycles and the
       swap waits for it. Commit at least 4,096 cycles before the slot. Pending
       bit readable; table writes and a second commit while pending get ERROR.
     - ``commit``: commit in the gap, commit 50 cycles before a PRB start
       (``commit_late``), table write and second commit while pending.
   * - R3
     - Two UEs on different beams were both thresholded on the subsets that the
       free shifts happened to follow.
     - medium
     - Free shifts are dealt to the PRB's UEs in a fixed order and follow that
       UE's subsets; each UE has its own noise sum and count; a UE with no
       noise shift uses the noise floor.
     - ``noise``: one, three and six UEs per PRB and a UE with no noise shift;
       model self-checks.
   * - R4
     - A shift or floor change between a PRB's despread and its decision
       decided it with mixed parameters.
     - medium
     - The parameter set in force is latched at the PRB's first beat and
       travels with it.
     - ``params``: shift, threshold and floor changed in mid-stream.
   * - R5
     - Two alternating banks made 96 accumulators where the requirements fix
       48.
     - medium
     - 48 accumulators whose first energy loads, and a 1,440-bit copy
       register.
     - First synthesis: flop count of ``u_combine``.
   * - R6
     - The locked size bar of 100,000 cells allows 150,000 synthesized cells
       against an estimate of 50,000.
     - medium
     - None: the estimate is not a limit. The planned size is held by the
       placed-cell count and by ``LANES``.
     - First synthesis: cells per unit.
   * - R7
     - A short compute reset between host accesses left defaults and a half
       written bank in use with no error seen by the host.
     - high
     - A compute reset marks both banks invalid until a new commit; the
       fabric side replays its parameters; a sticky bit shows the reset.
     - ``creset``: compute reset in mid-traffic, no result before the new
       commit, correct results after it.
   * - R8
     - ``rst_n`` falling just after an edge let the sender count a beat that
       the reset discarded, and every later PRB was misframed.
     - high
     - PRBs are framed from the sideband; beats are dropped until the next PRB
       start after a reset or a sideband error; ``bs_ready`` falls before the
       logic behind it is reset (see S5).
     - ``creset`` with the reset edge at beat 69 and a sender that counts
       accepted beats; ``frame``.
   * - R9
     - Idle clock gates closed on the first reset edge, so gated valid bits
       kept random values and left as extra result words.
     - high
     - Every gate enable is ORed with the reset; valid and control flops are
       not gated.
     - Four-state reset simulation (no control output unknown after reset);
       gate-level simulation from random starts.
   * - R10
     - A 550 ps synthesis budget per stage landed at 605 to 660 ps placed
       against about 580 ps available.
     - high
     - 500 ps per stage at synthesis, 580 ps placed, LVT flops and clock
       buffers; dense stages split with the spare latency cycles.
     - Placed timing at SS with scan, clock gates, OCV and uncertainty within
       5% of the period.
   * - R11
     - A 150 × 195 µm core gave 56.5% utilization, and corner UE-table macros
       left 27 µm of east edge for 161 pins.
     - medium
     - Core area = (cells + 9,033 µm²) / 0.53, width √(area / 1.3); UE-table
       macros 20 µm in from the east edge.
     - Floorplan check in CI: utilization, aspect ratio, pin sides.
   * - R12
     - A scan port budget with no modes applied in ``func``, where no
       requirement states one.
     - medium
     - No scan budget in ``func``; scan inputs held by case analysis and scan
       outputs false paths there; 2 ns on every port in ``shift``.
     - ``signoff run --early`` in both modes.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - PRB 6 following PRB 4 back to back (or after PRB 5 cut off after 10
       beats) wrote the single-port pair that PRB 4 was still being read from,
       when the pair was chosen by ``bs_prb[0]`` or by a bit toggling at every
       start.
     - high
     - The write pair toggles only when a PRB completes, and the pair travels
       with the PRB to the lane.
     - ``frame``: skipped and truncated PRBs, PRB 4 then PRB 6.
   * - S2
     - A 2-or-4 hypothesis mode could not tell two HARQ-ACK bits from one
       HARQ-ACK bit with SR, since both use offsets 0, 3, 6 and 9.
     - high
     - The entry's 2-bit mode codes one bit, two bits, or one bit with SR,
       and selects both the hypotheses and the result mapping.
     - ``noise``: two UEs received at offset 3, one with HARQ bits 0,1 and one
       with NACK and SR.
   * - S3
     - A committed slot that received no PRB stayed pending, so the next
       slot's table writes and commit got ERROR and the next slot was decided
       with the old table.
     - medium
     - ``WITHDRAW`` cancels a pending commit and reopens the shadow bank; a
       withdraw after the swap has no effect and ``STATUS`` shows which
       happened.
     - ``commit``: withdraw, then PRBs decided with the old bank.
   * - S4
     - A compute reset between table writes moved the shadow bank, so a
       commit activated a mix of two slots' tables.
     - high
     - While ``compute_reset_seen`` is set, table writes and ``COMMIT`` get
       ERROR; software clears it and rewrites the whole table.
     - ``creset``: table write and commit rejected until the bit is cleared.
   * - S5
     - The asynchronously asserted synchronizer output was sampled as data by
       running logic, and ``bs_ready`` could fall too late for the sender's
       530 ps budget.
     - high
     - Two more flops on each synchronizer output before any logic uses it;
       ``bs_ready`` is a flop alone and falls one cycle before the reset takes
       effect.
     - ``creset``; the crossing check (reset scheme) after layout.

Release 1.0.1
-------------

Findings on the release 1.0 hand-off. None changes the RTL, the constraints
or the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S6
     - The stage table compared each routed stage's whole path, with the
       launching flop's clock-to-Q (about 73 ps) and the 5% late derate, with
       the 580 ps placed budget, which leaves both out. 26 stages read as over
       by up to 125.6 ps on a layout with +30.8 ps of worst slack.
     - medium
     - The table gives the data path after clock-to-Q without derate against
       580 ps and says so in its opening paragraph. Ports and crossings are
       judged by their slack, since their budget is in the constraints. The
       specification and the r11 record quote the same basis.
     - ``make stage-table`` on the release database of run r13: four stages
       over 580 ps, by 3.0 to 19.6 ps. ``make stage-table-cases`` (damaged
       path lists refused).
   * - S7
     - The 1.0 target table (release notes, "Release 1.0") gave the clk setup
       and hold slack with no mark, though the paths into and out of the six
       SRAM macros are timed on typical views with a doubled derate.
     - low
     - The figures are marked as estimates for the macro paths, and the worst
       slack of the paths that touch no macro stands beside them.
     - ``make macro-free-slack`` on the release build of run r13: +32.0 ps
       setup at SS and +11.3 ps hold at FF without the macro paths.
   * - S8
     - The LEF and both Liberty views had been read only by the project's
       own report, so a pin, arc or budget that a layout or timing tool
       reads differently at the SoC would have gone unseen.
     - medium
     - A top-level harness places the block from its LEF with a flop on
       each signal pin, routes it, and times it with each corner's Liberty
       against flat timing of the same ports under the same budgets.
     - ``make harness`` (integration notes, "Top-level harness").
   * - S9
     - The free-shift rank is registered a cycle before the deal, so the
       owners and noise masks of a PRB land later than first planned. That
       the combiner's first energy still comes after them was worked out from
       the schedule only. Two or three more cycles in the walk or the deal, or
       traffic with a shorter gap between a PRB's start and its first read,
       could let the combiner or the decision read a half-dealt record.
     - medium
     - An assertion bound into the context and the combiner: the owners,
       noise masks and noise counts of every PRB are written before its first
       energy and hold until the decision latches them at the copy pulse.
       Each run prints its smallest margin, 8 cycles over all runs (``walk``),
       given in the specification (Table walk).
     - ``make check-assertions`` (the bench with the bound assertions, also
       the sign-off's extra bench); the fault ``deal_late`` (deal ten cycles
       late) fails its ``walk`` run, which passes without the assertion.
   * - S10
     - Three mutants survived with no test: buffer RAM 1's write enable stuck
       at 1, the lane clock gate's enable stuck at 1 and the sequence n_cs
       write stuck at 1. None of them changes an output.
     - medium
     - Assertions bound into the RTL: no buffer macro is written while it is
       read, the lane clock does not pulse while the lane holds no valid
       vector, and a shadow table entry changes only at a sequence write of
       its own symbol. The mutants check simulates a flat netlist in which
       these modules do not exist, so two checks are also bound into cells
       that remain: no two buffer macros are written at one edge, and every
       clock gate closes at least once in a run.
     - ``make check-assertions``; mutants check of run r15 (buffer and lane
       mutants caught by the extra bench). The sequence mutant still survives
       there, because only the check bound into the control sees it.
   * - S11
     - ``make signoff`` ran ``make views``, whose last step copied the built
       LEF and Liberty into ``views/``, so the sign-off's rebuilt check
       compared the committed views with a fresh copy of themselves. A
       changed pin offset or placement setting would then overwrite the
       hand-off views and pass.
     - high
     - ``make views`` writes under the build folder only, and ``make
       update-views`` copies the views into ``views/`` for a commit. No target
       that ``make signoff`` runs writes into ``views/``.
     - Run r17: ``git status`` after the whole sign-off shows ``views/``
       unchanged.

Release 1.1
-----------

Findings on the ECO that adds the noise reference field.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - A fixed-point noise reference field that spans the largest R (34
       bits in 15) reads zero at the block's noise levels, because the
       bench's noise cases give R well below :math:`2^{14}`.
     - high
     - The field is a 5-bit exponent over a 10-bit mantissa, exact below
       :math:`2^{10}` and within 0.2% above (specification, Noise reference
       field).
     - ``noise`` in the patched copy: PRBs 71 to 99 sweep the noise from 0.5
       to 2000 with noise counts 10, 4, 2, 1 and 0 and floors from 1 to
       :math:`2^{30} - 1`, and every field bit rises and falls. The model's
       tests check the encoding up to :math:`2^{34} - 1`.
   * - E2
     - A UE with every hypothesis masked took its threshold operand from the
       subset that won on its hypothesis 0's shift (UE B, mode 0,
       :math:`m_0` = 3, behind UE A, mode 1, :math:`m_0` = 0, which wins on
       shift 3 in subset 2), where the specification sets :math:`j^*` = 0.
       The outcome is DTX either way, but the field shows the wrong sum.
     - medium
     - Stage 3 takes subset 0's noise sum, or the floor, for a UE with no
       winner.
     - ``noise`` in the patched copy, PRB 70, bit-exact. With the 1.0
       operand put back into the patched RTL, the run fails on this PRB's
       word for B and on those of the masked UEs of PRBs 21 and 50 to 52.
       The ECO's sign-off plants that change as the fault
       ``eco_operand_back``, and an exponent one too large as
       ``eco_exponent_off``; the bench fails on both (run r21).
   * - E3
     - A functional ECO can't keep the logic, the netlist or the base layers,
       so a frozen table that keeps them fails, and one that keeps too little
       would let the change move or resize 1.0 cells unseen.
     - medium
     - ``[frozen]`` keeps ports, pins, pin order, outline, placement and the
       clock tree, and excepts only the 60 new clock sinks and the 15 removed
       constant drivers of result bits 30 to 16. Goals: no cell moved or
       resized, at most 15 removed. Every 1.0 cell is locked and dont_touch
       during the ECO, and the flow stops if one moves.
     - Run r16: frozen 7 of 7, cells moved 0, resized 0, removed 15.
   * - E4
     - Putting the 60 new flops on the nearest chain would make 614 flops,
       over the 600-flop bar, and any placement of them breaks the balance
       of one flop that the floorplan check holds.
     - low
     - Each new 15-flop register goes in as one group on a chain of its own,
       ahead of the nearest 1.0 flop, and the floorplan check allows 16 flops
       of spread after an ECO (specification, Scan).
     - Run r16: chains of 553 to 569 flops; ``make eco-own-checks`` (scan
       shift on all 28 chains of the ECO netlist, floorplan check with
       ``--eco-flops 15``, which fails with no allowance). The fault
       ``eco_group_unchained`` leaves one group off its chain, and the scan
       shift check fails on its 15 flops (run r21).
   * - E5
     - New result logic that joins no region group is kept out of the host
       strip by the legalizer, and logic placed there by hand would be
       illegal.
     - low
     - The 50 cells of the result bits' cones join the host strip's group,
       and the floorplan check counts them in its strip row.
     - Run r16: placement check clean, cells moved 0, strip row 533 of 533
       with the 50 ECO cells. The floorplan check also holds every strip
       cell to the host strip's group (``region groups``), and fails when the
       fault ``eco_result_off_strip`` drops one ECO cell from that group (run
       r21).

Release 1.1.1
-------------

Findings on the records, integration notes and configurations of releases
1.0.1 and 1.1. None changes the RTL, the constraints or either layout.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The Liberty views gave more margin than flat timing of the same ports:
       ``bs_*`` hold at FF 25.2 against 14.2 ps, ``res_*`` setup at SS 216.1
       against 188.0 ps, while the notes asked for margin on the other side.
     - medium
     - The model writer drops the block's derates from the clock-to-output
       arcs, so the views now scale those arcs by the early and late
       derates. The harness takes its reference registers behind the bare
       clock pin, gives each input the flat transition and each output 5 fF.
       ``make harness`` fails where a group reads more than 5 ps better in
       the views than flat timing.
     - Run r18: inputs within 1.7 ps of flat timing, outputs 3 to 19 ps
       more pessimistic, on 1.0 and 1.1; the r17 views fail the harness
       (up to 22.8 ps, ``ahb_*`` setup at SS). ``make views-top`` compares
       the views under the block's own port constraints.
   * - R2
     - The sequence ``n_cs`` mutant survives the main bench.
     - medium
     - No write order that the interface allows makes it visible: every
       commit restarts the sequence generator at symbol 0 and rewrites entry
       0 before bank 0 can be armed. The mutant is argued equivalent, and a
       proof on ``pmud_control`` holds ``force_ncs`` equal from reset under
       any commands and resets, with no two PRB starts in consecutive cycles.
     - ``make prove-ncs-mutant`` (fails at step 231 with consecutive starts
       allowed, and at step 4 for a mutant that writes the active bank); run
       r19. Mutants of both levels with the main bench: 28 of 30, and 18 of
       20 (1.0) or 19 of 20 (1.1, where the check's own proof settled it).
       With consecutive starts allowed it passes on the 1.3 control (``make
       prove-ncs-mutant-metal``, run r26) and on the 2.1 control (``make
       prove-ncs-mutant-walk``, run r43).
   * - R3
     - A withdraw or fabric reset that ends an armed commit one or two cycles
       before a run of one-beat PRBs makes every start of the run swap the
       banks, so ``STATUS`` can show one bank under the other slot's number
       and a commit taken in the run can end without its sequence table.
     - medium
     - Open for releases 1.0 to 1.2, whose RTL is unchanged: a known fault
       (release notes, "Known faults"). Closed in release 1.3, which fixes it
       in metal on the 1.2 layout (Release 1.3, M1 below).
     - Run r19 (the proof's counterexample and scratch runs at the ports).
       The bench case of release 1.3 fails on the 1.2 RTL (``make
       bench-known-fault``, run r25), and ``make prove-bank-selection``
       fails on the 1.2 control (run r26).
   * - R4
     - ``pmud-eco`` planted no fault, so the field's tests and the ECO's own
       checks were shown failing only by hand.
     - low
     - Four ``[[fault]]`` entries: the 1.0 operand put back and the exponent
       off by one (bench), a 15-flop group off its chain (scan shift), an ECO
       result cell out of the strip's group (floorplan, whose new ``region
       groups`` row holds group membership).
     - Run r21: ``signoff run signoff/pmud_eco.toml --only faults``, 4 of 4.
   * - R5
     - The 1.1 views' header named ``make views``.
     - low
     - The views macro passes the target name to the views script.
     - ``views/eco/`` headers read ``make eco-views`` (run r18).

Release 1.2
-----------

Findings on the plan for spare cells on the 1.1 layout.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SP1
     - 204 spare scan flops, tied and in no chain, fail the scan-shift and
       floorplan checks, which take every SDFH as a chain member.
     - high
     - Both checks take the spare list from the spare map (``--spares``),
       hold each listed flop tied low on D, SI, SE and CLK and in no chain,
       and compare the count with the planned one. Without the list they are
       as before.
     - ``make spares-own-checks`` on the 1.2 layout. Faults
       ``spare_flop_clocked`` (scan shift: ``not on a tie-low net``) and
       ``spare_name_dropped`` (floorplan: ``not in the spare list``), run
       r21.
   * - SP2
     - Nothing held the released base layers, so a rebuilt 1.2 with one
       spare or fill cell moved would pass.
     - high
     - ``scripts/base_digest.py`` writes a digest of master, place and
       orientation of every instance (macros, logic, taps, fill) beside the
       views of 1.0, 1.1 and 1.2. The committed digests are held by
       ``[[rebuilt]]`` in each configuration.
     - ``rebuilt`` passes on all three levels. The fault ``spare_moved_site``
       moves one spare by a site and fails ``rebuilt``.
   * - SP3
     - A used spare flop on the nearest chain gives 570 flops against the
       16-flop spread, and an ``hclk`` spare on a ``clk`` chain breaks its
       domain.
     - medium
     - A used flop joins a chain of its own clock domain between two flops
       of its own leaf; the balance rule is cumulative (specification,
       Scan).
     - Release 1.3's floorplan and scan-shift checks. The 1.2 spares are in
       no chain (chains 169 to 569 flops, unchanged).
   * - SP4
     - A metal-only change can add no hold buffer.
     - medium
     - Two hold buffers a group, the used flop on the leaf of its launching
       flops, and the stage reports the FF hold slack next to each group.
     - Run r20: worst hold within 10 µm of a group +14.21 ps (the design's
       own worst before the spares). Release 1.3's hold at FF.
   * - SP5
     - RVT spares up to 15 µm away cost 20 to 30 ps at SS and fail setup in
       the decision.
     - medium
     - LVT spare gates, six groups within 5 µm of t+13 to t+16, the capture
       edge and the result flops, and the usable slack of each decision
       stage in the specification.
     - Run r20: those groups stand 0.52 to 0.95 µm from their registers;
       ``check-spare-map`` fails when a group is moved off its distance
       (fault ``spare_group_moved``). Release 1.3's setup at SS.
   * - SP6
     - Smaller points: one ``except`` pattern for cells and tie nets,
       dont_touch only after the tie nets are connected, groups in a region
       join its group, the count from one generator, and the power check's
       annotation with about 3,500 tie-driven pins.
     - low
     - ``except = ["spare_*"]``; the spare map's generator writes the
       ``cells_added`` goal, held by ``[[rebuilt]]``; 26 groups joined the
       host strip and capture groups.
     - Run r20: frozen 9 of 9, power annotated 100% of 362,724 pins
       (67.294 mW); the region groups row of the floorplan check; fault
       ``spare_group_removed`` fails ``check-spare-map``.

Release 1.3
-----------

Findings on the plan to fix the bank selection in metal on the 1.2 layout.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - A term on the swap alone leaves a PRB's values and its bank apart: a
       withdraw at W and a complete PRB framed at W+1 is despread with the
       armed slot's sequence but walks the old bank. Moving the order point
       by a cycle moves the conflict to a complete PRB right after a one-beat
       PRB that swapped.
     - high
     - A start is ordered at the selection of its values, so the swap-first
       outcome of 1.2 stands. A start in the cycle right after a swap whose
       values name the bank swapped out does not swap; its PRB is damaged
       (``frame_error``), the context gets no valid bank for it and it gets
       no word (specification, "Bank selection at a start"). Departure from
       the plan: the plan's damaged PRB would give error words for its UEs.
       Those would need the walk of the active bank under the active slot,
       about six more gates, and a walk of the bank that the stale values
       name would move the walk pointer of the next PRB.
     - ``make prove-bank-selection`` passes on 1.3 and fails on 1.2 (run
       r26). The ``commit`` run's 15 withdraw rounds frame a complete PRB at
       waits of 0 to 4 cycles, alone and right after a one-beat PRB; at a
       wait of 2 the second start is damaged (run r25).
   * - M2
     - ``[frozen]`` keeping logic and netlist fails by construction, since a
       changed swap reaches about 110 registers.
     - high
     - ``[frozen]`` keeps ports, pins, pin order, outline, placement, base
       layers and clock tree (``spare_g067_flop0`` under ``except``) and the
       layers from V5 up; equivalence against the resynthesized 1.3 netlist
       and the RTL check against the 1.3 RTL hold the function.
     - ``pmud-metal`` sign-off, frozen 18 of 18 (run r28).
   * - M3
     - The new case in the released benches would turn 1.0 to 1.2 to FAIL.
     - high
     - The case, the model rule and the bench's choices go into
       ``eco/pmud_metal.patch``; ``tb/`` and the released benches stay as
       they are. The fault is recorded on the 1.2 RTL and listed as a known
       fault.
     - ``make bench-known-fault`` (run r25): the ``commit`` run fails on the
       1.2 RTL with ``error word 0741970000000000 at edge 33126 fits no
       alternative``; all twelve runs pass on 1.3.
   * - M4
     - Copying the next-state cones of the changed registers would take
       hundreds of cells.
     - medium
     - The patch is written by hand as an edit of the routed 1.2 netlist at
       the existing swap logic (``eco/metal_map.tsv``): one flop and ten
       gates of groups g067 and g073, against the plan's one flop and two to
       four gates. The new term enters the C input of the 1.2 swap gate
       ``_10107_``, so no spare drives the buffered swap net.
     - ``make metal-netlist-equiv``: the edited 1.2 netlist is equivalent to
       the resynthesized 1.3 netlist; the unedited one is not proved
       (inconclusive, exit 2) (run r27).
   * - M5
     - An unbounded proof under free commands fails on a correct 1.3, since
       a ``COMMIT`` may reach the control while a commit is received.
     - medium
     - The proof assumes that no ``COMMIT`` or table write reaches the
       control while a commit is received or in the cycle after. A bench
       assertion in the 1.3 patch (``pmud_command_order_check``) holds it.
     - Run r26: the proof passes on 1.3 and fails on 1.2 at step 230 to
       233; the assertion passes in all twelve runs and fired on a copy of
       the slave that clears ``commit_pending`` on any status copy.
   * - M6
     - Smaller points: the used flop on the leaf of ``active_bank``, the
       rerouted-net goal bounded by the table, the slack table's rows for
       the control, the sequence generator and the context, FF hold in shift
       mode on the splice, the patch leaving ``tb/`` alone, UEs in both
       banks, and the error queue's overflow in the model.
     - low
     - ``spare_g067_flop0`` on ``clknet_leaf_375_clk``, spliced between
       ``u_control.valid_in_force`` and ``u_control.active_bank``; the
       ``nets_rerouted`` goal (23) is written from the table; the rows come
       from ``make spares-unit-slack``; the model bounds the error queue and
       stops on a case that could overflow it.
     - Run r27: splice hold +18.8 ps at FF with scan enable free, setup
       through the patch +106.5 ps at SS; runs r25 and r28.

   * - M7
     - A damaged PRB whose start finds the context's four walk jobs busy
       gets no walk, so its UEs get no error word and ``error_overflow``
       stays clear. A walk holds its job for four cycles or more, so the
       fifth start in consecutive cycles is the first dropped. Listed from
       the RTL in run r25.
     - medium
     - None in releases 1.0 to 1.3 or 2.0; the fix waits for the next change
       of function. Listed as a known fault in the README and in the release
       notes ("Known faults"), and the interface states the outcome (meeting
       cases).
     - ``make bench-walk-queue`` (case ``walk_queue``, run r31): 4 of 12
       starts dropped, PRB 10 gives 0 of 3 error words with
       ``error_overflow`` 0, PRB 20 gives 3 of 3. The same on the 1.0 and
       1.1 RTL.
   * - M8
     - Three survivors of release 1.3 were argued equivalent without a proof:
       the reset of ``swap_before`` dropped, ``stale_start`` dropped from the
       set of ``frame_error_seen`` (both r25), and the reset of ``rec_mode``
       held off in ``pmud_context`` (r29).
     - low
     - ``make prove-survivors`` proves each with PDR from reset, the first two
       at the control's outputs and the third at ``res_data`` of the context
       and the decision together. Each proof runs beside a variant that must
       fail. The only input assumption, a start in the cycle after another
       start comes with ``frame_error``, is proved on the framer and held by
       ``pmud_start_error_check``, a new extra bench of ``pmud-metal``.
     - Run r30: all three proved; the variants fail at steps 229, 231 and 25.
       At the context's own port ``rec_mode`` differs only in records whose
       ``ctx_rec_valid`` is low.

Release 2.0
-----------

Findings on the plan for the compact derivative: the 1.3 function laid out
again at 62% starting utilization.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - The 2.0 outline is not the 53% starting utilization that the
       requirements set: (10,349 + 9,033) / 31,280 = 62.0%. A document that
       put 2.0 beside the requirements' outline would claim a target that it
       does not meet.
     - high
     - ``pmud`` and releases 1.0 to 1.3 keep the required outline and stay
       released. 2.0 is a derivative whose outline is its own target, in its
       own locked limits file (``signoff/pmud_compact.limits.toml``), in the
       specification's derivative section, in the release notes ("Release
       2.0"), whose 2.0 table gives the 53% outline as that of 1.0 to 1.3
       beside 2.0's own, and in the README's target table, which does the
       same for 1.3.1.
     - The ``pmud`` level's die goal is unchanged and met at 38,276 µm² (the
       1.0 layout rebuilt byte for byte with the changed flow scripts in this
       job); ``pmud-compact`` meets 32,840 µm² (run r33).
   * - D2
     - The 66% average hides about 80% in the region of the lane, the
       combiner and the decision with the 1.0 arrangement, while the capture
       column and the east strip stay light.
     - high
     - The UE tables stand flush with the east, north and south edges, with
       the result flops and the AHB slave between them and the east pins
       there and on M6 in front of the tables. The capture column's ends take
       logic. Densities are budgeted by region and measured from the DEF
       (``scripts/region_density.py``).
     - Run r32 (``make compact-trial``): at global placement every region is
       at or under 63.1%; the global-route trial with the straps in has no
       overflow on any layer, and its congestion picture is in the record.
       Routed with spares the densest region is 70.1% (run r33). Placed slack
       +25.1 ps at SS with ideal clocks, after a placement setup repair that
       the first trial (−62.2 ps) showed to be needed.
   * - D3
     - Pitches scaled by the core's 17% would land 5 to 8% over their design
       drop, since the logic sees about 25% more power per area, and denser
       M5 and M6 straps would take tracks in the densest region.
     - medium
     - Pitches from the placed 2.0 power map, region by region, against 2%
       per rail. The estimate keeps the 1.0 pitches, and with them the strap
       density over the macros. The straps' tracks are counted.
     - Run r32 (``make compact-ir``): worst region the south band on VSS,
       estimated 1.76%; straps take 6.1% of M5, 14.2% of M6 and 12.0% of M7.
       The sign-off's IR check on the routed 2.0 layout: 1.82% (run r33).
   * - D4
     - Smaller points: the placed-cell figure with spares, the outline from
       the frozen netlist, unchanged wire lengths across the block, fewer
       spare groups on smaller rows, 161 east pins on about 30 µm between
       flush tables, the frozen scan ports, equivalence against a patched
       copy, and the SLVT share measured by the project's own check.
     - low
     - The outline is fixed in the settings from the frozen 1.0 netlist. The
       east pins spread over the middle half of the edge, 114 on M6 in front
       of the tables. No RTL patch was needed, so equivalence and the RTL
       check run against the 1.3 copy. Scan keeps the 28 frozen chains.
     - Run r33: 77 spare groups (1,232 cells) against 102 in 1.2; chains of
       556 and 557 flops on ``clk``; SLVT 4.2% (``make
       check-targets-compact``); equivalence and the RTL check passed against
       the 1.3 copy.

Release 2.1
-----------

Findings on the plan for the walk-queue fix in metal on the routed 2.0
layout (M7 of Release 1.3).

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - W1
     - The released ``commit`` case sends runs of one-beat PRBs in
       consecutive cycles, which fill the walk-job queue, and its ``STATUS``
       reads expect ``error_overflow`` clear. A 2.1 that sets the bit on a
       drop fails that run as it stands.
     - high
     - The rule keeps ``error_overflow``, which already means that words
       were lost. In the 2.1 patch the model and the case change with the
       function, and the locked case of the tracked tree stays and keeps
       judging 1.0 to 2.0. The twelve runs were run on the patched RTL
       before the mapping table was written.
     - Run r36: the first run failed in ``commit`` alone
       (``0007013e fits no alternative``); with the patched model the
       run-round ``STATUS`` reads gain the bit-17 alternatives, no word
       changes, and all twelve runs pass.
   * - W2
     - One-beat PRBs start in four consecutive cycles on one pair, and a
       complete PRB C starts in the fifth and is dropped. No job holds its
       set, so C is still combined under the pair, and a later PRB F of that
       pair loads the set before C's copy and gets words from C's energies.
     - high
     - A dropped start damages its own PRB at once. The framer does not
       open it, so it is never combined, its pair and set stay free, and
       ``frame_error`` is set.
     - Case ``walk_queue_complete`` (C, then E and F back to back) fails on
       2.0 with the record assertion and a word for F from C's energies, and
       passes on 2.1 (run r35). The README lists the fault for 1.0 to 1.3
       and 2.0.
   * - W3
     - A bench top that reads the context's nets cannot run on a flat
       netlist, so a case written that way could not be judged by the
       sign-off's gate simulation.
     - medium
     - The 2.1 cases are judged at the ports by the bench of ``tb/``. The
       bench holds twelve runs at most, all taken by released cases, so 2.1
       replaces ``walk`` by ``walk_jobs``, the ``walk`` case followed by the
       three walk-queue cases. A watch on the context runs on the RTL alone
       to show that the queue fills.
     - Run r35: the cases pass on the 2.1 RTL and on the resynthesized 2.1
       netlist; the sign-off's gate simulation runs ``walk_jobs`` on the
       synthesized and routed 2.1 netlists (run r39).
   * - W4
     - A drop term of ``job_count[2]`` alone, or one that fires at the
       fourth start, gives the same ``STATUS`` in the cases that drop, since
       a real drop follows in the same or the next cycle.
     - low
     - A boundary case of exactly four starts in consecutive cycles, then
       idle, in which nothing may be dropped.
     - Case ``walk_queue_boundary`` kills both mutants in a scratch copy
       (``STATUS`` ``0003005a`` and missing words), as does ``walk_jobs``;
       ``make prove-walk`` shows that both differ from 2.0 with no start
       dropped (runs r35 and r37).
   * - W5
     - A model window derived from walk lengths alone calls some dropped
       starts certain to be queued, since a job can wait behind up to three
       walks and its set.
     - medium
     - The model bounds each job's end by the jobs ahead, the set wait, one
       cycle an entry and eight cycles of start, first read and release, with
       one cycle as the shortest hold, and the bench takes either outcome
       where four jobs may be held.
     - Run r36: the model's tests on the review's sequence (S5 and S7
       uncertain, S6 queued), the one-cycle hold and four consecutive
       starts; over the generated cases the RTL never held more jobs at a
       start than the model allowed.

Release 3.0
-----------

Findings on the plan for the clock gating of the 2.1 function at the
requirements' outline.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The workload case is idle for more than half of its cycles (14,283
       of 36,640 cycles carry a burst), so the sign-off's figure is a mixed
       one. Duties taken over the whole run are about halved, and a measure
       that saves only between bursts counts in full.
     - high
     - The goal stays on the whole workload, as the sign-off measures it,
       and the records give the power over the bursts and over the gaps
       apart, with the breakdown by kind, unit and bank and each bank's
       duty in both windows.
     - Run r44 (``make power-breakdown`` on 1.3): 67.63 mW over the run
       against the sign-off's 67.30, 84.62 mW in the bursts and 56.65 mW in
       the gaps, which add up to the run within 0.12%. The largest item is
       the six macro clock pins (20.8 mW by the SRAM Liberty, on every edge).
       The 3.0 record gives the same windows.
   * - P2
     - An accumulator enable of ``entry_hit`` alone misses the first
       vector's load, which clears an accumulator whose subset misses that
       beam, so PRB p+1's energies add onto PRB p's. A context set's enable
       of ``walk_active`` alone misses the claim at ``walk_start``, the deal
       after ``walk_end`` and the clears.
     - high
     - Each enable is the bank's complete load condition in the 2.1 RTL,
       for an accumulator ``rst | entry_first | entry_hit[s][j]``. Their
       planned duties come from those conditions on the 2.1 RTL
       (``doc/clock_gates.tsv``).
     - Run r45 (``make prove-power``): the five gated units equal 2.1 at
       every cycle from reset, and the variant without the first-vector
       load fails on ``u_combine.acc``. The twelve bench runs pass on the
       3.0 copy.
   * - P3
     - The sign-off's mutant check counts the bench's kills alone, so a
       drawn gate enable stuck at 1 survives wherever a hold multiplexer
       keeps the bank correct.
     - medium
     - Where the enable equals the load condition of every register of the
       bank, the multiplexer goes, so a stuck enable changes a register.
       Records, beams, owners and the sequence tables keep theirs, and the
       gating check holds every gate to its planned duty on the workload
       and on the cases with damaged and dropped PRBs, resets and commits.
     - Run r46 (``make check-gating-power``): all 90 gates pulse in exactly
       their planned cycles in the six cases; an owner gate tied high passes
       the bench and fails the check, which is the level's ``[[fault]]``
       ``power_gate_stuck``.

The smaller points were taken as planned. The input capture stays ungated,
since ``bs_valid`` is not known a cycle ahead. Each gate is an ``ICGx1`` RVT
cell in the RTL, which the bench's model covers, and the layout sizes it for
its load. Leakage is under 1 mW at the power corner, so no threshold swaps are
made and flops stay LVT. A context set's beams and owners sit by the combiner
and its records by the decision, so each group has its own gate. The reset is
ORed into every enable of a bank that has a reset, and the proof holds
``scan_en`` low as a stated assumption. The integration notes give the new
scan chains.

Release 2.2 and the mends in 3.0
--------------------------------

Findings on the 2.1 function at its ports and on the static drop at the rated
throughput. Releases 2.2 (compact outline) and 3.0 (required outline) carry
the fixes; 1.0.1 to 2.1 keep the faults (release notes, Known faults).

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - Q1
     - A ``WITHDRAW`` that the control takes in a swapping start's selection
       cycle, or the cycle after it, ends the commit in the status word at
       once, and the start swaps two cycles later. ``STATUS`` reads
       ``commit_pending`` 0 with the old bank and slot, then the new ones,
       and software that stops at the first read takes the table as
       withdrawn while it is in force. The fabric reset's withdraw has the
       same window.
     - high
     - The withdraw's effect on the status word waits two cycles
       (``withdraw_held``); a swap within them ends the commit instead, in
       the same copy that shows the new bank and slot (specification, "Bank
       selection at a start").
     - Run r50: 18 rounds at the end of the 2.2 copy's ``commit`` case read
       ``STATUS`` back to back from the withdraw, with the start released 0
       to 8 cycles after it. The 2.1 and 1.3 RTL fail in the four rounds
       that put the withdraw one and two cycles before the swap; 2.2 and 3.0
       pass.
   * - Q2
     - ``ahb_hreadyout`` stays high at the first two ``hclk`` edges after
       ``hresetn`` falls, so an address phase taken there is lost, and a data
       phase held through the fabric reset ends with OKAY after it, with
       nothing written or sent.
     - high
     - ``ahb_hreadyout`` and the slave's actions stop with the reset
       synchronizer's output, which ``hresetn`` clears at once. The open data
       phase is kept through the reset and ends with ERROR after it; an
       address phase not yet taken waits and is taken after the reset
       (interface, "Commands and wait states").
     - Run r50: 65 falls at the end of the 2.2 copy's ``hreset`` case, across
       the edge that takes a pipelined address phase and across a held data
       phase, with both registers read back. The 2.1, 1.3 and 1.0 RTL fail;
       2.2 and 3.0 pass. ``make bench-ports-fault`` holds both tests to
       failing on 2.1.
   * - Q3
     - Every level signed the static drop off at the mean of the whole
       workload, which is idle between slots for more than half of its
       cycles. Over a burst the 2.2 layout drew 83.9 mW with 2.26% on VDD and
       2.88% on VSS, and the 3.0 layout 59.2 mW with 2.45% on VSS.
     - high
     - The sign-off's power window of 2.2 and 3.0 is the second slot's burst.
       The grids add two VSS straps on M8 in each mesh pitch, and in 2.2 one
       strap of each net on M5 between the pairs; M9, the pins and the pairs'
       pitches are kept.
     - Run r51: grid variants compared on the same currents by ``make
       ir-window``; the sign-off's figures of 2.2 and 3.0 over the burst in
       runs r58 to r60 (1.62% and 1.88%). Run r55 measured the delivered
       1.3.1 and 2.1 layouts over the burst (2.76% and 2.82% on VSS), a
       listed miss of those releases.
   * - Q5
     - In 2.2 and 3.0 as first laid out (runs r52 to r54, commit bb5429a),
       the slave stopped with its own state as soon as ``hresetn`` fell,
       while ``ahb_hreadyout`` reached the port 0.52 ns later at SS. At an
       ``hclk`` edge in between the master saw a data phase end that the
       slave did not carry out: the second cycle of an ERROR stayed pending
       through the reset, and a read taken at that edge ended with ERROR
       after it.
     - medium
     - The slave carries out a data phase (register write, command launch,
       end of an ERROR) where the bus's HREADY, ``ahb_hready``, is high,
       which in function is where ``ahb_hreadyout`` is high (interface,
       "Commands and wait states").
     - Run r57: the copies' bench carries HREADY 0.6 ns late; 27 rounds at
       the end of the ``hreset`` case sweep the fall across an ERROR's
       second cycle with a read behind it. The r52 RTL fails, the new RTL
       passes; ``make bench-ports-race-fault`` holds the test to failing
       on the old completion. Runs r58 to r60 sign off the new layouts.
   * - Q4
     - The shift-mode constraints labelled the ``clk`` port list "chains 0
       to 21" and the ``hclk`` list "chains 22 and 23", where the lists, the
       scan settings and the interface give 0 to 25 and 26 and 27.
     - low
     - The two comments say 0 to 25 and 26 and 27. No constraint changed.
     - ``git diff`` of ``constraints/pmud_shift.sdc`` in the commit shows
       the two comment lines only.

Releases 2.3 and 3.1
--------------------

A finding on the 2.2 and 3.0 function at the AHB port. Releases 2.3 (compact
outline) and 3.1 (required outline) carry the fix; 2.2 and 3.0 keep the
fault (release notes, Known faults).

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - Q6
     - When a compute reset overlaps the fabric reset, the AHB-Lite slave
       clears its record of the open data phase at every ``hclk`` edge at
       which both resets are seen on ``hclk``. A master that is not reset
       with ``hresetn`` and holds a data phase through both resets gets OKAY
       after them for a write that was not carried out, or OKAY at the end
       of an ERROR response, and a write whose address phase is taken in the
       reset (behind another slave's data phase) ends with OKAY and is lost.
       The case with ``rst_n`` released before ``hresetn`` loses the write
       only where the compute reset is still seen at the edge that takes it.
     - high
     - The record (``data_valid``, ``data_live``, ``data_stale``,
       ``error_second``) has no reset. At an edge where the bus shows HREADY
       low it keeps the open data phase; at an edge where the bus shows HREADY
       high in the reset it takes the bus's state, which gives it its start
       value at power-up, where the bus shows HREADY high (interface,
       "Commands and wait states").
     - Run r62: the 2.3 and 3.1 copies' bench shows HREADY high in its
       power-up reset and has a second slave with nine wait states; the
       ``hreset`` case adds 10 falls in that slave's data phase and runs
       the pair, error and other-slave rounds again with a compute reset
       released before or after ``hresetn`` (158 rounds). ``make
       bench-resets-fault`` fails each kind of round on the 2.2 RTL and
       passes it on the 2.3 RTL. Runs r63 and r64 sign off the new
       layouts.

Releases 2.4 and 3.2
--------------------

A finding on the 2.3 and 3.1 function at the AHB port. Releases 2.4 (compact
outline) and 3.2 (required outline) carry the fix; 2.3 and 3.1 keep the
fault (release notes, Known faults).

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - Q7
     - The slave's record of the data phase has no reset and takes its
       start value at an ``hclk`` edge where the bus shows HREADY high in the
       reset. On a bus where ``ahb_hready`` is this slave's own
       ``ahb_hreadyout``, which is low in reset, no such edge comes, and
       after power-up the slave answers from whatever the record held: an
       ERROR that ends an IDLE, wait states with no transfer open, a
       register written with the master's leftover write data, or a command
       that nobody wrote. In four-state simulation ``ahb_hresp`` and
       ``ahb_hreadyout`` are unknown after the reset.
     - high
     - While both resets are seen on ``hclk`` (``cold``), the slave ends
       whatever the record holds with a whole ERROR in the reset, drives
       ``ahb_hreadyout`` high for the ERROR's second cycle, and empties the
       record at every edge. Both resets are low together at power-up, so
       two edges of ``cold`` give the record its start value on any bus. A
       data phase held through both resets still ends with ERROR, now in the
       reset or after it (interface, "Commands and wait states").
     - Run r68: the 2.4 and 3.2 copies' bench powers up on the bus with
       this slave alone, in either order of release, reads every register
       from the rise of ``hresetn`` and judges every IDLE data phase. ``make
       bench-powerup-fault`` fails it on the 2.3 RTL from the all-ones start
       and 9 of 16 random starts in each order and passes it on 2.4 from
       all 17. The four-state reset check on that bus fails the 2.3
       netlist and passes the 2.2 and 2.4 netlists. Runs r69 and r70 sign
       off the new layouts.
