r26: the bank selection proved on the control
=============================================

``make prove-bank-selection`` (``scripts/prove_bank_selection.py``) proves
the 1.3 rule on ``pmud_control`` with PDR, unbounded from a reset in the
first cycle. Commands, ``prb_start``, the fabric reset, ``frame_error`` and
the resets after the first cycle are free, and starts may come in
consecutive cycles. One assumption stands for the fabric side: no ``COMMIT``
and no table write reaches the control while a commit is received or in the
cycle after. The fabric side refuses both while ``commit_pending`` is set,
which clears only after a status copy that shows the end has crossed to
``hclk``. The smallest gap seen in the bench before such a command was 23
cycles, and a gap of one cycle is not enough for the proof.

Properties:

* A stale start (the cycle before swapped, and its ``force_bank`` names the
  bank swapped out) gets no valid bank, sets ``frame_error_seen`` in the next
  cycle and leaves ``active_bank`` and ``active_slot`` as they were.
* Every other start's bank, slot and the bank of the sequence table that the
  framer took are the active ones after it, and that bank is valid. It swaps
  only if a commit was armed when its values were selected.
* A received commit stays, with the active bank unchanged, or ends by a
  withdraw, a fabric reset, or a swap whose values were selected while it was
  armed.

The assumption is held by a bench assertion in the 1.3 patch
(``pmud_command_order_check`` in ``tb/pmud_checks.sv``). ``check-assertions``
passes on the 1.3 copy (12 runs, smallest record margin 8 cycles), and the
assertion fired in a scratch copy of the slave that clears
``commit_pending`` on any status copy.

Results
-------

.. code-block:: text

   $ make prove-bank-selection
   prove-bank-selection: PASS  every start keeps its bank, table and slot or is dropped as stale,
     consecutive starts allowed (build/pmud_metal/src/rtl)

   $ python3 scripts/prove_bank_selection.py --rtl build/pmud_eco/src/rtl --work ...
   prove-bank-selection: FAIL  step 233 breaks start_bank_kept (build/pmud_eco/src/rtl)

   $ make prove-ncs-mutant-metal
   prove-ncs-mutant: PASS  force_ncs equal with the mutant, from reset, any commands, any PRB starts

The 1.3 proof takes about 2 s, the failing 1.2 one about 9 s. On 1.2 the
failing step was 230 in one run and 233 in another, each with an armed
commit ended by a withdraw or a fabric reset, a start in the next cycle that
swaps (allowed) and one in the cycle after that swaps back. With
``hrst_seen`` held low the trace matches r19: a ``WITHDRAW`` taken while
armed, a swap two cycles later and a swap back in the next cycle.

The sequence ``n_cs`` mutant proof now passes on the 1.3 control with
consecutive starts allowed (about 10 s), where it failed at step 231 on 1.0
to 1.2 (r19). The survivor of the same mutant in the sign-off's mutants check
of ``pmud-metal`` is therefore proved equivalent at the control's outputs.

Not covered: the proof covers the control alone; that the slave and the
channel keep the assumption is argued from their RTL and checked in the
bench. Starts within three cycles of a compute reset are not checked. The
values of the sequence table, and that the context walks nothing when the
bank-valid flag is low, are not proved.
