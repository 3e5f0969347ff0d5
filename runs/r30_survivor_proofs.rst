r30: the three survivors of release 1.3 proved
==============================================

Three mutants of release 1.3 survive the main bench, and until now the
records argued them equivalent without a proof. Two were planted by hand in
run r25, the reset of ``swap_before`` dropped and ``stale_start`` dropped
from the set of ``frame_error_seen``. The mutants check of run r29 drew the
third, the reset of ``rec_mode`` in ``pmud_context`` held off.
``scripts/prove_survivors.py`` now proves all three with PDR, unbounded from
a reset in the first cycle, and runs a variant of each that must fail. No
new test is needed. One new bench assertion holds the only input
assumption.

How the proofs are built
------------------------

The script applies each mutant to the 1.3 copy's module text by exact
replacement of the lines that r25 and r29 name, and fails when a line is
not found exactly once. A first try with two whole copies of the control
side by side had no answer from PDR after 15 minutes, so we build the proofs
the way ``prove_ncs_mutant.py`` does. The mutated register stands as a twin
beside the real one, written with the mutant's text, and its readers are
twinned up to an output or up to the signals through which the rest of the
module sees it. The rest is shared, so both designs start from the same
state. The script also checks that the register is named on no lines other
than the twinned ones, so that no reader is missed.

* In ``swap_before_reset`` the register takes ``swap`` in every cycle,
  reset included. Its only readers are ``swap`` and ``stale_start``, which
  the proof holds equal.
* In ``stale_start_error`` the set reads ``if (frame_error)``. Its only
  reader is ``status``, which the proof holds equal.
* In ``rec_mode_reset`` the line ``rec_mode[x][u] <= '0;`` is removed, so
  the mode holds through a reset. Its only reader is ``ctx_rec_mode``, and
  in ``pmud.sv`` only the decision reads that (the script checks both). At
  the context's own port the mutant does differ, at step 1, in records
  whose ``ctx_rec_valid`` is low. The proof therefore takes the context and
  the decision together, twins the mode through the decision's records and
  its seven stages, and holds ``res_data`` equal.

The decision runs on a gated clock. The script turns each clock gate into a
clock enable (Yosys's ``formalff -declockgate``) and then fails if any flop
is left off ``clk`` or any latch is left. The record proof reads arrays as
registers, and an out-of-range select, which reads as x, becomes a free
value in every cycle.

The mutants check of r29 held off the reset of one element of ``rec_mode``
(its mutated netlist, still in the r29 build folder, gates one two-bit
slice). The records name only the line, so we prove the line with every
element held off, and also a form in which every record's mode takes any
value during a reset, which covers any single element. ``swap_before``
likewise gets a form with any value loaded in reset, which covers a reset
that holds the old value.

Assumptions and the bench assertions that hold them
---------------------------------------------------

Every proof assumes a reset in the first cycle. The bench starts with
``rst_n`` low for its reset cycles (``pmud_tb.sv``), and the sign-off's
bench item ``reset`` checks that the runs apply it. Commands, starts,
resets after the first cycle, table reads, copies and the scan pin are
otherwise free.

``stale_start_error`` has one more assumption. A PRB start in the cycle
right after another start comes with ``frame_error``, because that start
cuts the PRB of the first short (the framer's ``damage``). Without it the
proof fails at step 231. The script proves this on ``pmud_framer`` with free
inputs (``start_error_framer``), and a new bench assertion holds it at the
control's ports. ``pmud_start_error_check`` in
``tests/cases/start_error/pmud_start_error_check.sv`` is bound into
``pmud_control`` and runs with the bench of ``tb/`` as an extra bench of
``pmud-metal``. We ran it the way ``check-assertions`` builds its bench,
with ``tb/pmud_checks.sv`` beside it, on the 1.3 copy. All twelve runs
passed. A scratch copy of the check that prints each pair counted 2,500
pairs of consecutive starts in the ``commit`` run, each with
``frame_error``, and none in the other runs. On a scratch copy whose framer
no longer damages a PRB cut short by a start, the check fired in the
``commit`` run::

   %Error: pmud_check_pkg.sv:25: Assertion failed in pmud_check_pkg.fail:
     PRB start in the cycle after another start without frame_error

Runs
----

The copy was made with ``python3 eco/make_copy.py --patch
eco/pmud_eco.patch --patch eco/pmud_metal.patch --out ... design.json rtl
tb model tests``. ``make_copy.py`` refuses an absolute ``--out``, so it was
given a path relative to the repository. The copy's ``rtl`` is the same as
that of the r29 build. The target then ran from an empty build folder in a
clone of the repository, through a scratch makefile that includes the
``Makefile`` and adds ``prove-survivors`` (``metal-source``, then
``python3 scripts/prove_survivors.py --rtl $(METAL_BUILD)/src/rtl --work
$(METAL_OUT)/survivor_proofs``):

.. code-block:: text

   pass  swap_before_reset: swap and stale_start equal with the reset of swap_before dropped, no input assumption (pass, 1 s)
   pass  swap_before_reset_any: the same with any value loaded in reset (pass, 1 s)
   pass  swap_before_reset_variant: swap_before stuck at 0 must differ, stale_start_equal fails at step 229 (fail, 4 s)
   pass  start_error_framer: the framer raises frame_error with the second of two consecutive starts (pass, 0 s)
   pass  start_error_framer_variant: a framer whose starts damage nothing must break it, start_error fails at step 3 (fail, 1 s)
   pass  stale_start_error: status equal with stale_start dropped from the set of frame_error_seen, consecutive starts carry frame_error (pass, 1 s)
   pass  stale_start_error_free: without the assumption on frame_error it must fail, status_equal fails at step 231 (fail, 6 s)
   pass  stale_start_error_variant: a set that skips stale starts must differ, status_equal fails at step 231 (fail, 5 s)
   pass  rec_mode_reset_context: at the context's own port ctx_rec_mode the mutant differs, ctx_rec_mode_equal fails at step 1 (fail, 2 s)
   pass  rec_mode_reset: res_data equal with the reset of rec_mode held off, no input assumption (pass, 282 s)
   pass  rec_mode_reset_any: the same with any value loaded into any record's mode in reset (pass, 215 s)
   pass  rec_mode_reset_variant: a mode that also misses its load must differ, res_data_equal fails at step 25 (fail, 281 s)
   prove-survivors: PASS  swap_before_reset, stale_start_error, rec_mode_reset proved, each variant failed

The target took 8 minutes 17 seconds with two proofs side by side (the
default). An earlier run of the same proofs, with the longest one started
last, took 14 minutes 43 seconds, and its ``rec_mode`` variant failed at
step 21 after 689 s. PDR does not look for the shortest trace, so the step
may change between runs.

The variants are chosen so that each fails only through the path that
the mutant touches. ``swap_before`` stuck at 0 is the mutant that r25 saw
killed by the ``commit`` run. The set that skips stale starts differs only
at a stale start, so it also shows that stale starts are reachable under
the assumption. A mode that misses its load shows that a valid record's
mode reaches ``res_data`` through the twinned stages.

The script also failed, with exit 1, on each bad input we tried. These were
a ``pmud_control`` with the reset of ``swap_before`` already removed (its
lines no longer match), a ``pmud_context`` with a second reader of
``rec_mode``, a one-second limit (``no answer within 1 s``), a missing
``sby`` and a missing RTL folder. A scratch copy of the script without the
clock-gate step stopped at its own check (``selection is not empty: @flops
w:clk %co1:+[CLK] %d``). Counted by hand, 216 flops sit on the gated clock
before that step and none after it.

.. list-table::
   :header-rows: 1

   * - Survivor
     - r25 and r29
     - r30
   * - reset of ``swap_before`` dropped
     - argued equivalent
     - proved at the control, no input assumption
   * - ``stale_start`` dropped from the set of ``frame_error_seen``
     - argued equivalent
     - proved at the control, starts in consecutive cycles carry
       ``frame_error`` (framer proof and bench assertion)
   * - reset of ``rec_mode`` held off
     - argued from the RTL, listed
     - proved at ``res_data`` through the decision, though it differs at
       ``ctx_rec_mode`` of records that are not valid

Not covered
-----------

The sign-off has not yet run the new extra bench. A run of its design and
bench checks with the entry added to a scratch copy of
``signoff/pmud_metal.toml`` passed, but ran only the twelve runs of the
design's own bench. Extra benches count in the coverage and mutants checks,
which we did not run. The proofs cover the control, the
framer, and the context with the decision, not the block. Their claim rests
on the reader checks above and on the shared start state of each twin. The
twin of the decision's mode stages is written by hand beside the anchored
RTL lines that it repeats. Nothing was run on the netlists.
