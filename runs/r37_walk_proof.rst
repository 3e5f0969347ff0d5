r37: the 2.1 patch proved to change nothing while no start is dropped
=====================================================================

The walk patch should change the block only where a start finds the four
walk jobs busy. ``make prove-walk`` (``scripts/prove_walk.py``) proves that
for the three modules it touches, and shows that the proof can fail.

The miter
---------

The script reads how ``u_framer``, ``u_context`` and ``u_control`` are wired
in each copy's ``rtl/pmud.sv`` and fails unless the 2.1 wiring is that of 1.3
plus ``walk_drop``. Both copies of the three modules take the same free
inputs (clocks, resets, commands, captured beats, SRAM read data, set-done
flags and ``error_overflow``). Two copies with their own flops did not finish
under PDR, so the 2.1 flops are removed after elaboration and their outputs
tied to the matching 1.3 flops. The proof then compares, in every cycle from
reset, all 43 output nets of the three and the next state of all 3,450 flop
bits. If outputs and next states agree in every state the 1.3 copy can
reach, a separate 2.1 copy started from the same state follows it cycle by
cycle, so the reduction adds no assumption. A 2.1 flop without a 1.3 twin, or
the reverse, fails the script.

The one assumption is that no start is dropped: ``prb_start`` never meets a
1.3 job count of four, which is exactly the start that 1.3's ``job_push``
leaves out (the script checks that line and ``JOBS = 4``). The other is reset
in the first cycle. The model must hold exactly these two, and an extra
assumption added once made the target fail.

Results
-------

::

   $ make prove-walk
   pass  walk_no_drop: every output and next state equal while no start is dropped (pass, 3450 flops shared, 4 s)
   pass  walk_drop_free: without the assumption a dropped start must make them differ, next_state_equal fails at step 557 (u_framer.in_prb, u_framer.frame_error, u_control.overflow_seen) (fail, 3450 flops shared, 234 s)
   pass  walk_queue_full: a drop term without prb_start must differ with no start dropped, next_state_equal fails at step 232 (u_framer.count) (fail, 3450 flops shared, 44 s)
   pass  walk_fourth_start: a drop term at the fourth start must differ with no start dropped, next_state_equal fails at step 390 (u_framer.in_prb, u_framer.frame_error) (fail, 3450 flops shared, 37 s)
   pass  walk_error_without_drop: frame_error without walk_drop must differ without the assumption, next_state_equal fails at step 254 (u_framer.count) (fail, 3450 flops shared, 50 s)
   prove-walk: PASS  no output of the framer, context and control changes while no start is dropped, each variant failed

The target took 1.5 to 4.1 minutes in three runs, with four proofs side by
side on a loaded machine, and each proof has a limit of 600 s. A change of
an unrelated line in a 2.1 copy (``side_half <= count[6]``) made the main
proof fail at step 1. The variants ``walk_queue_full`` and
``walk_fourth_start`` are the two drop-term mutants of the review (W4).

Not proved
----------

* The reset cycle after power-up: a power-up job count of five to seven with
  ``prb_start`` set fires the 2.1 term in that cycle, and the framer's
  ``count``, ``side_last`` and ``side_half`` have no reset. Both copies are
  taken to leave the reset cycle in the same state. ``count`` reloads at the
  next start, and the buffer reads the sideband only with a valid beat.
* An unknown value that both copies compute from the same flops is one free
  value. With every unknown free in each copy, PDR had not decided after 25
  minutes, and a bounded check to depth 40 found nothing.
* Only the three modules are in the miter; what they drive into the rest of
  the block is compared.
