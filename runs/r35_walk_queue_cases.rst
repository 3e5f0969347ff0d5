r35: the walk-queue cases at the ports, on the 2.0 and 2.1 RTL
==============================================================

Run r31 showed that a damaged PRB whose start finds the four walk jobs busy
gets no error words. Reading the plan for the fix turned up a worse case: a
complete PRB whose start is dropped is still framed and combined under its
pair, and no job holds that pair's set, so a later PRB of the pair can load
the set first and then get words computed from the dropped PRB's energies
(review table, Release 2.1, W2). This run puts both cases, and a boundary
case in which nothing may be dropped, to the ports of the 2.0 RTL (the 1.3
copy) and of the 2.1 copy.

The cases
---------

``scripts/walk_queue_case.py write`` writes each case from the interface.
All three are judged by the bench of ``tb/`` at the ports, so they run on the
RTL and on flat netlists alike.

* ``walk_queue`` (r31's case): a damaged PRB whose start is dropped. Its
  word alternative now leaves ``error_overflow`` free, because under the 2.1
  rule a filler start of the run can be dropped while the damaged PRB's own
  start is queued.
* ``walk_queue_complete``: a lone PRB 1 swaps the bank in. One-beat PRBs 2,
  1, 2, 1 then start in consecutive cycles on one pair, each walk reading a
  single entry, and complete PRBs C (PRB 10, three UEs), E (PRB 20) and F
  (PRB 30) follow back to back, so that F takes the pair that C would have
  used. Then a ``STATUS`` read, a ``STATUS_CLEAR`` of bit 17 and a read that
  must show the bit clear. The interface leaves C's outcome to the job
  timing, so the bench may take C dropped (E and F words, ``error_overflow``
  set) or C queued (C, E and F words, the bit clear).
* ``walk_queue_boundary``: exactly four starts in consecutive cycles, one-beat
  PRBs 3, 4 and 5 with one UE each and a complete PRB 6 with three UEs, then
  idle. Nothing may be dropped: three error words, three decided words and
  ``STATUS`` ``0001005A`` with ``error_overflow`` clear.

The twelve runs of the sign-off's bench are all taken by the released cases,
and the bench holds twelve at most. Release 2.1 therefore replaces its
``walk`` run by ``walk_jobs``: the 1.3 copy's ``walk`` case followed by the
three cases, each part after both resets, a drain and a poll for ``STATUS``
0 (``scripts/walk_queue_case.py combine``). The ``walk`` part keeps its
beats, operations and words unchanged.

Results
-------

``scripts/walk_queue_case.py run --case NAME --ports`` on each copy, and
``signoff run signoff/pmud_compact_metal.toml --only design,bench`` on the
2.1 copy:

.. list-table::
   :header-rows: 1

   * - Case
     - 2.1 RTL
     - 2.0 RTL (1.3 copy)
   * - ``walk_queue``
     - pass
     - fail: every alternative left misses error word ``00282b0000000000``
   * - ``walk_queue_complete``
     - pass, C dropped
     - fail: the record assertion (``context set 0 copied at edge 5035 with
       no first energy``), then word ``0628790480710000`` for UE 6 of F,
       computed from C's energies, fits no alternative
   * - ``walk_queue_boundary``
     - pass
     - pass
   * - ``walk_jobs`` (the three after ``walk``)
     - pass, 32 of 32 ordered words
     - fail at the same two places, 47,571 edges later

On 2.0, F's UEs get words from C's energies first, then E's words, then F's
correct words, and the assertion fires again at the second copy. A watch top
on the RTL alone showed the queue filling: in ``walk_queue_complete`` the
starts run ``1 2 1 2 1 10(dropped) 20 30`` at a depth of four, and in
``walk_queue_boundary`` all five starts are queued.

Mutants of the drop term, each in a scratch 2.1 copy:

.. list-table::
   :header-rows: 1

   * - ``walk_drop``
     - ``walk_queue``
     - ``walk_queue_complete``
     - ``walk_queue_boundary``
     - ``walk_jobs``
   * - ``job_count[2]``
     - survives
     - survives
     - killed (``STATUS`` ``0003005a``, PRB 6's words missing)
     - killed
   * - ``prb_start & (job_count == 3)``
     - survives
     - survives
     - killed, as above
     - killed
   * - ``1'b0`` (2.0)
     - killed
     - killed
     - survives
     - killed

The combined case also passed on the resynthesized 2.1 netlist with the
kit's cell models, and failed on the routed 2.0 netlist at the same places
as on the 2.0 RTL. Both were hand runs of the simulator. The sign-off's gate
simulation of ``walk_jobs`` is in the 2.1 sign-off runs.

Weak points: the case allows C queued, so a design that queues C would pass
``walk_queue_complete``; the parts of ``walk_jobs`` are separated by a fixed
wait of 2,000 cycles (100 were enough, 50 cut words off); and a failure in
the combined run names the expect entry and choice, not the part, which
``combine`` prints as a map.
