r46: gating check of release 3.0
================================

Release 3.0 keeps the 2.1 function and clocks most of its wide registers
through 87 new clock gates, beside the three of release 1.0. A gate that
opens too often costs the power that 3.0 is for, and one that misses a load
breaks the function. Neither shows in a timing or equivalence report, so we
now count each gate's clock pulses in the routed netlist against a plan made
without the 3.0 RTL.

The plan is ``doc/clock_gates.tsv``, written by ``make power-gate-plan``
(``scripts/clock_gates.py plan``). For every gate it names the bank behind
it, the flops of that bank in the 3.0 synthesized netlist, and the bank's
load condition written on the 2.1 RTL. A monitor module bound into the bench
beside the 2.1 DUT reads each condition at every rising ``clk`` edge, before
the registers move, which is what the gate's latch holds. It counts from the
first edge after the bench releases ``rst_n`` at power-up, on the cases
workload, frame, walk_jobs, creset, hreset and commit. The workload is split
into bursts and gaps. A slot's burst runs from the edge that takes its first
beat to the edge that sees its last result word on ``res_valid``, and every
other cycle is a gap. The six RTL runs took 3.9 s and the target about 6 s.

``make check-gating-power`` (``scripts/clock_gates.py check``) runs the same
six cases in gate simulation of a layout netlist with the kit's cell models,
the copy's SRAM models and ``scan_en`` low as the bench holds it. A counter
bound into every ICG cell type counts the ``clk`` cycles in which ``GCLK``
rises. The check fails on a gate outside its margin, a gate of the table
missing from the netlist, an ICG cell the table does not name, an unknown
gated clock, ``scan_en`` high, a bench that does not print BENCH PASS, a run
over its time-out or a line it cannot read.

Load conditions and the 3.0 enables
-----------------------------------

For 15 of the 18 kinds of bank the 3.0 enable is exactly the 2.1 load
condition in the table (records and beams too, since a load needs
``rec_count`` below 6, so one record always matches). Three differ in form
only:

* Accumulators. The 2.1 register is clocked in every cycle and holds through
  the hit multiplexer, so its condition is the union of the branches that
  change it, ``rst | entry_first | entry_hit[s][j]``, which is the 3.0 enable.
* Owners. The 2.1 RTL writes a shift's owner only for a newly taken shift at a
  load and a free shift at the deal. The enable, and the table, take the whole
  load and deal cycles, so the gate can open for an entry whose shifts are all
  taken already, and the owners then hold.
* Sequence tables. The 2.1 RTL writes an ``n_cs`` nibble for symbols 0 to 13
  alone. The enable leaves the symbol out, and the sequence generator wraps at
  13, so the two never differ.

The lane, despread and decision gates are unchanged since 1.0, so their rows
carry the enables as the RTL writes them.

Planned duty
------------

The workload ran 36,620 cycles from power-up: 3 bursts of 14,283 cycles in
all and 22,337 cycles of gaps. The duty below is the mean over a kind's gates.
A gate whose enable holds ``rst`` opens in the 4 reset cycles after power-up,
which fall in the first gap (0.018%).

.. list-table::
   :header-rows: 1

   * - Bank
     - Gates
     - Flops
     - Duty in bursts
     - Duty in gaps
   * - accumulators
     - 48
     - 1,440
     - 6.36%
     - 0.018%
   * - copy slices
     - 12
     - 1,440
     - 0.76%
     - 0.018%
   * - context set values, records, beams, owners, noise masks and counts
     - 12
     - 2,112
     - 0.38% to 1.77%
     - 0.018%
   * - free ranks
     - 2
     - 96
     - 0.38%
     - 0
   * - job entries
     - 4
     - 240
     - 0.19%
     - 0.018%
   * - entry registers
     - 1
     - 120
     - 4.54%
     - 0.018%
   * - control parameters
     - 1
     - 61
     - 0
     - 0.031%
   * - sequence tables
     - 1
     - 122
     - 0
     - 0.219%
   * - buffer macros
     - 4
     - SRAM
     - 48.39%
     - 0
   * - UE table macros
     - 2
     - SRAM
     - 2.67%
     - 0.956%
   * - lane, despread and decision datapaths (1.0)
     - 3
     - 6,355
     - 96.91%, 96.81%, 8.07%
     - 0.018%

In all, 11,986 flops sit behind the 90 gates, 5,631 of them behind the new
ones.

Result on the 3.0 netlist
-------------------------

The check ran on ``build/pmud_power/6_final.v`` with MD5
``ab821de07e2cae2acc7feb9ca0361c92``. Every gate pulsed in exactly its planned
number of cycles in every case, and every bench passed. The six gate-level
runs took 47.7 s, the target 49 s, so they run one after another. The 3.0
layout stages wrote a new netlist during this run (MD5
``9cc83afc8ae7114eb279691f096aee3b``), and the check passed on it in the same
way, in 53.1 s.

.. code-block:: text

   $ make -f build/pmud_power/gating/targets.mk check-gating-power
   build/pmud_power/6_final.v: 90 clock gate cells, 90 gates in the table; margin of a gate: its run's reset cycles plus 1% of its planned count
   workload: 90 gates counted, 36620 cycles (plan 36620), all 90 equal to their plan (pulses/plan 1.0000), 9.8 s
   frame: 90 gates counted, 5352 cycles (plan 5352), all 90 equal to their plan (pulses/plan 1.0000), 2.9 s
   walk_jobs: 90 gates counted, 60401 cycles (plan 60401), all 90 equal to their plan (pulses/plan 1.0000), 9.7 s
   creset: 90 gates counted, 8207 cycles (plan 8207), all 90 equal to their plan (pulses/plan 1.0000), 3.6 s
   hreset: 90 gates counted, 10262 cycles (plan 10262), all 90 equal to their plan (pulses/plan 1.0000), 5.5 s
   commit: 90 gates counted, 101479 cycles (plan 101479), all 90 equal to their plan (pulses/plan 1.0000), 16.3 s
   six runs in 47.7 s, logs in build/pmud_power/gating/check
   check-gating-power: PASS  every gate pulses within the margin of its planned duty in every case

Margin
------

A gate may differ from its plan by its run's reset cycles plus 1% of its
planned count. The netlist starts from X while the RTL reads an unknown
``if`` condition as false, so an enable can resolve differently in reset
cycles, and the 1% leaves room for an enable that synthesis or an ECO widens
by a few cycles without changing the function. We measured no difference at
all in the 540 pairs of gate and case, so the margin is headroom. A margin
taken as 1% of the run's cycles would be 367 cycles in the workload, more
than the whole planned duty of 32 gates there, and such a gate could miss
every load and still pass.

Faults seen failing
-------------------

``tests/faults/gate_enable_stuck.py`` ties one gate's ``ENA`` to ``1'b1`` in a
netlist. By default it takes the owner gate of context set 0, whose bank
holds when no load is asked, so all six benches still pass and only this
check sees the fault. On a copy of the netlist under
``build/pmud_power/gating/fault/`` the check failed in every case with the
phrase "over its planned duty" (57.6 s):

.. code-block:: text

   FAIL  workload: u_context.g_bank[0].u_owner_gate pulsed in 36620 cycles, over its planned duty of 263 by more than its margin of 7
   FAIL  creset: u_context.g_bank[0].u_owner_gate pulsed in 8207 cycles, over its planned duty of 322 by more than its margin of 312
   check-gating-power: FAIL (6 faults)

The first accumulator gate tied high breaks the function as well. Every bench
failed on result words and the check reported the gate over its planned
duty in every case. The workload bench stopped at its error limit after
19,626 cycles, and the check then judged that run for extra pulses alone.

The other refusals, each on a damaged input under ``build/pmud_power/gating/``:

.. list-table::
   :header-rows: 1

   * - Damage
     - Result
   * - ``read_valid`` renamed in a copy of the 2.1 context
     - plan fails: ``u_context.u_entry_gate: load condition names read_valid,
       which pmud_context.sv of the 2.1 copy does not declare``
   * - the entry gate's condition naming ``exists``, which the context declares
       only inside a generate block, so the declaration check lets it through
     - the simulator stops at elaboration (``exists is not declared in the
       scope that the path reaches``), and the plan fails: ``the run ended
       without exactly one bench summary and verdict``
   * - the row of ``u_control.u_param_gate`` removed from the table
     - check fails: ``u_control.u_param_gate.u_cell: clock gate cell of the
       netlist that the table does not name``
   * - a flop count replaced by a word
     - check fails on the unreadable line before any run

Not covered
-----------

* Scan shift. The bench holds ``scan_en`` low, so the test-enable path of the
  gates is not simulated.
* Glitches and the latch's timing. The runs are zero-delay without the cells'
  specify blocks, and a gate counts once per ``clk`` cycle at most.
* The other six bench cases, and the lane, despread and decision gates beyond
  confirming that the netlist keeps their 1.0 enables.
* The flop counts come from the synthesized 3.0 netlist, not the layout.
* The 3.0 layout stages were being rerun during this run, so a netlist written
  after the two above needs the check again.
* The Makefile does not hold ``power-gate-plan`` and ``check-gating-power``
  yet. Their recipes were run from a scratch makefile that sets the build
  folders as the Makefile does, without the prerequisites ``power-source`` and
  ``walk-source``.
* The specification (Clocks, resets and modes) says that every gate enable is
  ORed with the domain's reset. In 3.0 this holds for 82 of the 90 gates. The
  six macro gates and the two free-rank gates leave ``rst`` out, and their
  banks (the SRAMs and ``free_rank_q``) have no reset in 2.1 either, so the
  reset still reaches every register that has one. That sentence is still
  open for 3.0.
