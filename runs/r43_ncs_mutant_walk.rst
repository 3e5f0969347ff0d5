r43: the sequence n_cs mutant on the 2.1 control
================================================

The mutants check of ``pmud-compact-metal`` (run r39) left the sequence
``n_cs`` write stuck at 1 as one of two control survivors, and the record
leaned on the proof of the 1.0 to 1.3 controls. Release 2.1 changes
``pmud_control``: the walk patch adds the input ``walk_drop``, which sets
``overflow_seen`` beside ``error_overflow``. So we ran the same proof on the
2.1 copy itself.

``make prove-ncs-mutant-walk`` runs ``scripts/prove_ncs_mutant.py`` on the
control of ``build/pmud_compact_metal/src/rtl`` with consecutive PRB starts
allowed, as ``make prove-ncs-mutant-metal`` does on 1.3. ``make -n`` showed
that only ``walk-source`` would run before it, and that stage skipped, since
its inputs were unchanged. The script needed no change. The four pieces it
edits stand exactly once in the 2.1 control, and ``walk_drop`` is left free
like every other input of the miter, so the proof holds whatever the framer
drives on it.

.. code-block:: text

   $ make prove-ncs-mutant-walk
   walk-source: unchanged, skipped
   python3 scripts/prove_ncs_mutant.py --rtl build/pmud_compact_metal/src/rtl --consecutive-starts --work .../ncs_proof
   prove-ncs-mutant: PASS  force_ncs equal with the mutant, from reset, any commands, any PRB starts

The target took 6.0 s, of which PDR took 5 s. Two variants must fail, and
both did. The same proof on the 1.1 copy's control, which 1.2 keeps and
which lacks the 1.3 bank selection, fails as in runs r19 and r26 (there at
step 231, since the solver's counterexample may differ in length). A mutant
that writes the active bank instead of the shadow one (``~active_bank`` in
the mutant's write, in a scratch copy of the script outside the project)
fails on the 2.1 control at once:

.. code-block:: text

   $ python3 scripts/prove_ncs_mutant.py --rtl build/pmud_eco/src/rtl --consecutive-starts --work ...
   prove-ncs-mutant: FAIL  force_ncs differs at step 232 (any PRB starts); trace in .../run/engine_0

   $ python3 prove_ncs_active.py --rtl build/pmud_compact_metal/src/rtl --consecutive-starts --work ...
   prove-ncs-mutant: FAIL  force_ncs differs at step 4 (any PRB starts); trace in .../run/engine_0

.. list-table::
   :header-rows: 1

   * - Control and variant
     - Result
     - Time
   * - 1.3, ``make prove-ncs-mutant-metal``
     - pass
     - 6.4 s
   * - 2.1, ``make prove-ncs-mutant-walk``
     - pass
     - 6.0 s
   * - 1.2 (the 1.1 copy), consecutive starts
     - fail at step 232
     - 8.0 s
   * - 2.1, mutant writing the active bank
     - fail at step 4
     - 1.0 s

The sequence ``n_cs`` survivor of 2.1 is therefore proved equivalent at the
outputs of the 2.1 control, with any PRB starts, commands and resets, and
any value on ``walk_drop``.

Not run: the mutants check was not repeated, so the control draw of
``pmud-compact-metal`` still reads 18 of 20 with this mutant among the
survivors. As in run r19, the proof covers ``pmud_control`` alone and rests
on ``force_ncs`` being the only reader of the shift tables.
