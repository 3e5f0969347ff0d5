r36: the 2.1 patch's bench, before the mapping table
=====================================================

The walk patch (``eco/pmud_walk.patch``, on the 1.3 copy) changes the
context, framer and control as the specification describes ("Walk jobs at a
start (release 2.1)"), and the model with them. The twelve bench runs were
run on the patched RTL before the mapping table of the metal stage was
written, so that the rule was settled first.

The released ``commit`` case
----------------------------

The first run of the twelve on the patched RTL, before any case changed,
failed in ``commit`` only::

   read 0x018: 0007013e fits no alternative (choice 1, alternatives alive
   00000010 of 2; value/mask 1:0005013a/000701fb)

Its withdraw rounds send long runs of one-beat PRBs in consecutive cycles,
which fill the walk-job queue, and its ``STATUS`` reads expected
``error_overflow`` clear. Under the 2.1 rule the bit is set. The patch
changes the model and regenerates the case (``python3 model/gen_cases.py``
in the 2.1 copy). Only the ``STATUS`` read after each of the five run rounds
changed: each gains the alternatives with bit 17 set (``00070134`` under
mask ``000701f7`` and ``0007013a`` under ``000701fb``) beside the old ones.
No word changed, because only the first two starts of a round find UEs and
those two are always queued. The locked ``commit`` case of the tracked tree
is unchanged and keeps judging 1.0 to 2.0.

The model
---------

The model does not time the walk jobs. It keeps an upper bound of each job's
end, which is the later of the jobs ahead and the set becoming free (141
cycles after the last beat of the PRB that used it), plus one cycle for each
entry read and eight cycles for the start to reach the context, the first
read and the release. The shortest hold is one cycle. A start that finds
fewer than four jobs whose bounds have not passed is queued. Otherwise the
model raises ``UncertainStart``, and the case generator forks the open
choice into a twin in which the start is dropped.

``python3 model/test_model.py``: 32 passed in 37 s. The new tests are the
review's sequence of long walks behind others (S5 uncertain, S6 queued once
S5 is dropped, S7 uncertain), the one-cycle shortest hold, and four starts in
consecutive cycles with one-entry walks, where nothing may be dropped. Each of
four model mutants failed a new test: a drop certain at four held jobs, a
queue of three, the window from walk lengths alone, and a drop without
``error_overflow``.

Checked against the RTL with a watch top outside the repository, over the
eleven generated cases and ``walk``: the RTL never held more jobs at a start
than the model allowed, and every dropped start was one that the model called
uncertain. In ``commit`` 1,868 of 2,549 starts were dropped and the model
flagged 2,480. The longest hold seen was 21 cycles in ``commit`` and 457 in
``walk``.

Bench
-----

``signoff run signoff/pmud_compact_metal.toml --only design,bench`` on a
2.1 copy made with the three patches:

::

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   figures: bench_prb_cycles=128 bench_latency_cycles=18

``commit`` fitted only a "starts dropped" alternative in every run round, so
the RTL dropped starts in each. Run on the 2.0 RTL, the regenerated
``commit`` case still passes through its bit-clear alternatives, so it
cannot tell 2.0 from 2.1. Only ``walk_jobs`` fails there (run r35). The
window never predicts a certain drop, and the slack of eight cycles is an
assumption checked only by the watch runs. Generating ``commit`` now takes
about 17 s, against about 2 s before.
