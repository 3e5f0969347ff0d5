r31: the walk-queue case on the 1.3 copy
========================================

Run r25 listed, from reading ``pmud_context`` and not from a run, that a PRB
start which finds the context's four walk jobs busy is dropped, and that a
damaged PRB whose start was dropped gets no error words while
``error_overflow`` stays clear. The interface says that every UE of a damaged
PRB gets an error word, and the specification says that a word the queue
drops sets ``error_overflow``. The new case ``walk_queue`` puts this to the
ports of the 1.3 copy. It runs outside the signed-off benches, from ``make
bench-walk-queue``, and the fault shows.

The case
--------

The case writes six UEs into the shadow bank, three on PRB 10 and three on
PRB 20, commits slot 5 and then sends one-beat PRBs. A lone PRB 1 swaps the
bank in. Forty cycles later eight one-beat PRBs 2 and 1 start in
consecutive cycles, then PRB 10, then PRB 2, which cuts PRB 10 short. After
300 idle cycles PRB 20 starts on an empty queue and a beat out of order
damages it. No PRB is complete, so nothing is decided, and the six error
words can't fill the error queue of eight.

The expectations come from the interface. Every UE of both damaged PRBs gets
an error word, and the final ``STATUS`` read shows bank 1 active and valid
under slot 5 with ``frame_error`` set (``0001005A``). The case also lets the
bench's choices take the other outcome that the error-word rule allows.
Alternative k leaves out PRB 10's words of the UEs in k and then wants
``error_overflow`` set, and alternative 0 has all six words and the bit
clear.
``scripts/walk_queue_case.py write`` writes the files.

The bench top of the case (``tests/cases/walk_queue/walk_queue_tb.sv``) runs
the bench of ``tb/`` unchanged and watches the context: every ``prb_start``,
whether it queued a job, the job count, and which PRB each ``prb_damaged``
belongs to. It also counts the error words of each PRB at ``res_data`` and
takes the value of the ``STATUS`` read. Unless a damaged PRB with UEs had its
start dropped, the target ends as "cannot judge" (exit 2), so a pass can't
come from a queue that never filled. It exits 0 on an allowed outcome and 1
when the bench fails, as it does on the fault. CI does not run it.

Results
-------

On commit f8551aa with the new files added, in a scratch clone, with the
simulator held to four threads::

   $ make bench-walk-queue
   WALK-QUEUE starts 12, walk jobs queued 8, starts dropped 4, deepest queue 4 of 4
   WALK-QUEUE PRB starts in order: 1 2 1 2 1 2(dropped) 1 2(dropped) 1(dropped) 10(dropped) 2 20
   WALK-QUEUE PRB 10: damaged, start dropped with 4 of 4 walk jobs busy, 3 UEs, 0 error words
   WALK-QUEUE PRB 20: damaged, start queued, 3 UEs, 3 error words
   WALK-QUEUE STATUS 0001005a, error_overflow 0
   BENCH FAIL (1 failures)
     ERROR: build/pmud_metal/src/tb/pmud_tb.sv:219: every alternative left is missing words
     (choice 1, alternatives alive 00000001 of 8; first missing 0: error word 00282b0000000000)
   bench-walk-queue: FAULT  the damaged PRB whose start was dropped is missing error words
     and error_overflow is clear (a listed miss)

The run takes 0.8 s and 5,375 ``clk`` edges. The ``STATUS`` read rules out
every alternative that drops a word, and the missing words then rule out
alternative 0.

We ran the same case and bench on the 1.0 RTL and on the 1.1 RTL, which is
the function of 1.2, each copied into a 1.3 copy as ``make bench-known-fault``
does. The context is the same file in all of them. To see the pass side, a
scratch 1.3 copy fed every dropped start into ``error_overflow``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Starts (queued, dropped)
     - PRB 10 UEs, error words
     - PRB 20 UEs, error words
     - ``error_overflow``
     - Outcome
   * - 1.3
     - 12 (8, 4)
     - 3, 0
     - 3, 3
     - 0
     - fault, exit 1
   * - 1.1 (function of 1.2)
     - 12 (8, 4)
     - 3, 0
     - 3, 3
     - 0
     - fault, exit 1
   * - 1.0
     - 12 (8, 4)
     - 3, 0
     - 3, 3
     - 0
     - fault, exit 1
   * - 1.3 with a dropped start setting ``error_overflow`` (scratch)
     - 12 (8, 4)
     - 3, 0
     - 3, 3
     - 1
     - pass, exit 0

With fewer starts ahead of PRB 10 (``write --fillers N`` into a scratch
folder) the start of PRB 10 is queued and its three words come. With two and
three fillers the target ends "cannot judge" with exit 2, although the bench
passes. With four, PRB 10 is the fifth start in consecutive cycles and the
first one dropped. A missing case folder, a missing simulator, a run with no
output and a run held past its time-out each ended "cannot judge".

Cause
-----

The context takes a walk job at every PRB start and frees it when that
job's table walk ends. A walk that finds nothing to load still holds its job
for four ``clk`` cycles, and the job of a PRB that is not yet damaged waits
for its context set first. A start that comes while
four jobs are held, the walking one included, is dropped, even in a cycle
that frees one. So the queue fills only when PRBs start faster than the
walks end, which only PRBs cut short by the next start allow. With empty
walks the fifth of a run of starts in consecutive cycles is the first
dropped, and after that about one start in four gets a job. A dropped start
gets no walk, so its damaged PRB gives no error word. The next walk that
passes the PRB's entries skips them silently, and nothing reaches
``error_overflow``. ``frame_error`` is set by the damage as usual.

Not checked
-----------

The 2.0 derivative was not run. It has the 1.3 RTL. The case was run only
with the simulator, not in Verilator, and its bench top reads signals inside
the design, which the sign-off's benches may not. Only starts in consecutive
cycles with empty walks were run, not runs with gaps or walks that pass
entries. In one scratch variant a complete PRB 10 took the place of the
one-beat one and its start was dropped. None of its UEs got a word, decided
or error, and the case rightly called that "cannot judge". That outcome is
not part of the case and was not compared with a model. The copy holds
tracked files only, so the target finds the case once it is committed.
