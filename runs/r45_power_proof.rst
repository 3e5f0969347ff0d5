r45: the clock gates of release 3.0 proved to change no output
==============================================================

Release 3.0 puts 87 clock gates into five units of the 2.1 design: 60 on the
combiner's accumulators and copy slices, 19 on the context's record banks,
free ranks, job entries and entry registers, 2 on the control's parameters
and sequence tables, and one on each of the six SRAM macros of the buffer
and the UE table. ``make prove-power`` (``scripts/prove_power.py``) proves
that each of these units gives the 2.1 outputs in every cycle from reset,
for any traffic at its inputs, and shows with three variants that the proof
can fail.

How the proofs are built
------------------------

For each unit the script renames the 2.1 and 3.0 copies and puts them side
by side in a miter with the same free inputs, ``clk``, ``rst`` and every
input port. The 3.0 copy has ``test_en`` tied to 0. Every output port is
asserted equal in every cycle, the first one included.

Each gate is modelled as its enable. The script finds every
``pmud_clock_gate`` instance in the 3.0 text and the one ``always_ff
@(posedge G)`` block on its gated clock ``G``, removes the instance and
rewrites the block header as ``always_ff @(posedge clk) if ((EN) | test_en)
begin``, where ``EN`` is the instance's enable. A gate that drives a macro
clock pin becomes ``assign G = (EN) | test_en``, so the pin carries whether
the macro gets an edge. An instance in another form, a gated clock with no
single block or pin, or a block left on any clock but ``clk`` fails the
script, as does a gate count after elaboration of the released text other
than 60, 19, 2, 4 and 2.

As in run r37, the two copies share their flops. After elaboration the 3.0
flops are removed, their outputs are tied to the matching 2.1 flops, and
their next state is compared with the 2.1 flops' next state
(``next_state_equal``). If outputs and next states agree in every state the
2.1 copy can reach, a 3.0 copy on its own flops, started in the same state,
follows it cycle by cycle. A 3.0 flop without a 2.1 twin, or the reverse,
fails the script. The next-state compare is stricter than the output
compare, because a gate that left an unread register different would fail
it too.

The proofs are unbounded. They run in sby's prove mode with ``abc pdr``,
eight side by side on one core each, and each has a limit of 1,200 s after
which its process group is killed. Only ``DONE (PASS, rc=0)`` with the engine's PASS
passes a proof, and only a FAIL on the expected assertion passes a variant.

Assumptions
-----------

* Every clock gate passes the clock edge exactly when its enable is high.
  The gate's latch is transparent while ``clk`` is low, so this holds when
  the enable settles before the rising edge, which the clock-gating checks
  of timing cover.
* ``scan_en`` is low, as in the ``func`` mode (PMUD specification, Clocks,
  resets and modes).
* Reset is asserted in the first cycle, and the two copies power up in the
  same state. That state is otherwise free, so the reset cycle itself is
  compared as well, and every cycle after it.

The script prints these before any proof and fails on a miter that holds
any assumption but the one on reset.

SRAM macros
-----------

The wrappers ``pmud_sram_64x256`` and ``pmud_sram_256x128`` are black boxes
cut at their pins. Their ``ce``, ``we``, ``addr`` and ``wdata`` must be equal
in the two copies (``macroN_ce_equal`` and so on), their ``rdata`` is a free
input shared by both copies, and the clock pin becomes a check
(``macroN_clock``). In every cycle where the 2.1 ``ce`` is high, the 3.0
gate enable must be high.

That is enough. The bench's macro models give an unknown word on ``rdata``
after an edge without ``ce``, so 2.1 already has to work with any value
there. A 3.0 macro whose clock stops while ``ce`` is low holds its last word
instead, which is one of those values. Every access has ``ce`` high, so it
gets an edge in 3.0 with the same pins as in 2.1, and both macros hold the
same words. A free ``rdata`` shared by both copies covers every value either
macro can give.

From the units to the block
---------------------------

The script fails unless ``pmud.sv`` differs between the copies by five
added ``.test_en (scan_en),`` lines alone, one in the instance of each of
the five units, and unless the 22 other files of ``rtl/`` are equal byte for
byte. Those include ``pmud_clock_gate`` and the three modules whose gates are
older than 3.0 (``pmud_lane``, ``pmud_despread`` and ``pmud_decide``). With
``scan_en`` low each 3.0 unit gives the 2.1 outputs for every input
sequence, so every unit of the block sees the same inputs in both releases,
cycle by cycle, and the block's outputs are equal.

Results
-------

::

   $ make prove-power
   pass  power_combine: every output and next state equal, gates as enables (pass, 60 gates, flops 2.1 3223 and 3.0 3223, 24 s)
   pass  power_context: every output and next state equal, gates as enables (pass, 19 gates, flops 2.1 2746 and 3.0 2746, 14 s)
   pass  power_control: every output and next state equal, gates as enables (pass, 2 gates, flops 2.1 573 and 3.0 573, 1 s)
   pass  power_buffer: every output and next state equal, gates as enables (pass, 4 gates, flops 2.1 35 and 3.0 35, 1 s)
   pass  power_uetable: every output and next state equal, gates as enables (pass, 2 gates, flops 2.1 1 and 3.0 1, 0 s)
   pass  power_acc_without_first: an accumulator gate without the first vector must differ, next_state_equal fails at step 3 (u_combine.acc) (fail, 60 gates, flops 2.1 3223 and 3.0 3223, 35 s)
   pass  power_owner_without_deal: an owner gate without the deal must differ, next_state_equal fails at step 10 (u_context.owner) (fail, 19 gates, flops 2.1 2746 and 3.0 2746, 150 s)
   pass  power_macro_without_read: a buffer macro gate without the read must miss an access, macro0_clock fails at step 0 (fail, 4 gates, flops 2.1 35 and 3.0 35, 1 s)
   prove-power: PASS  no output of the five gated units changes with scan_en low, so neither does the block's; each variant failed (152 s)

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Flops 2.1 / 3.0
     - Verdict
     - Time (s)
   * - ``pmud_combine``
     - 60
     - 3,223 / 3,223
     - PASS
     - 24
   * - ``pmud_context``
     - 19
     - 2,746 / 2,746
     - PASS
     - 14
   * - ``pmud_control``
     - 2
     - 573 / 573
     - PASS
     - 1
   * - ``pmud_buffer``
     - 4
     - 35 / 35
     - PASS
     - 1
   * - ``pmud_uetable``
     - 2
     - 1 / 1
     - PASS
     - 0

The target took 153 s on a machine that other work kept at a load of 3 to
5. The flop counts leave out the macros, which are cut.

Variants
--------

Each variant changes one gate enable of the 3.0 text by exact replacement
and must fail on its own assertion.

.. list-table::
   :header-rows: 1

   * - Variant
     - Enable
     - Failure
   * - ``acc_without_first``
     - ``rst | entry_hit[s][j]`` on all 48 accumulators
     - ``next_state_equal`` at step 3, in ``u_combine.acc`` only. A PRB's
       first vector (``entry_first``) leaves an accumulator that it does
       not hit holding its earlier sum, where the PMUD specification
       (Combining) has it start at zero.
   * - ``owner_without_deal``
     - ``rst | set_load[x]`` on the owner banks
     - ``next_state_equal`` at step 10, in ``u_context.owner`` only, as the
       set's deal stage starts (``fin_stage`` at 1) and the free shifts are
       not dealt.
   * - ``macro_without_read``
     - ``write_hit`` on the buffer macros
     - ``macro0_clock`` at step 0. In the reset cycle ``reading`` powers up
       high, so the 2.1 macro 0 is read while the 3.0 gate stays shut.

Step 0 is the reset cycle. The script reads the failing assertion from
sby's summary and the differing flops from the counterexample, and fails
if either is other than expected.

The script's own checks were also seen to fail, on scratch copies of the 3.0
``rtl/``: a changed ``rst`` connection in ``pmud.sv``, a missing
``test_en`` connection of ``u_uetable``, one added line in ``pmud_lane.sv``,
the table block of ``pmud_control`` moved off its gated clock, and one gate
instance with its pins in another order. It failed as well without ``sby``
on the path and with a limit of 5 s, where four proofs had no answer and
their process groups were gone afterwards.

Not covered
-----------

* The gate cells. The model holds only if each enable settles while
  ``clk`` is low, which is left to timing. Glitches on the gated clocks and
  the clock tree's insertion delay to the macro pins are layout matters.
* Scan shift, where ``scan_en`` opens every gate.
* The power-up state is taken to be the same in both copies. Flops without
  reset, such as the free ranks, the buffer's read count and sideband, and
  the entry energies, start free but equal.
* An unknown value that both copies compute from the shared flops is one
  free value, as in run r37.
* The PMUD specification (Clocks, resets and modes) says that every gate
  enable is ORed with the reset. The free-rank gates of the context and the
  six macro gates are not. The free ranks have no reset in 2.1 either and
  the macros are cut, so the proof is not affected, but the rule was not
  checked here.
* Only the RTL is proved. The synthesized 3.0 netlist and the older gates
  of the lane, despreader and decision are not part of this run.
