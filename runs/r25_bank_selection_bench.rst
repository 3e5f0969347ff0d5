r25: the release 1.3 bench case, and the known fault on the 1.2 RTL
====================================================================

Release 1.3 makes the meeting of a ``WITHDRAW`` (or fabric reset) and a PRB
start exact in cycles (specification, "Bank selection at a start"). The case
that shows the difference joins the ``commit`` run of the 1.3 copy, in
``eco/pmud_metal.patch``, so that the released benches of 1.0 to 1.2 stay as
they are.

The interface gives the channel's latency only roughly (about 15 ns), so the
case generator can't pick a wait that fixes which order the compute side
sees. The model therefore keeps one copy for each place the withdraw can fall
among the next starts (up to 24 ``clk`` cycles), joins copies that agree, and
writes each surviving outcome to the expect files as an alternative of a
numbered choice. The testbench follows every alternative, drops one as soon
as a word or a ``STATUS`` read does not fit it, and fails when none is left,
so a mix of two orders fails.

The 15 rounds are three streams at waits of 0 to 4 ``clk`` cycles after the
``WITHDRAW`` write completes: 500 one-beat PRBs (100 and 101 in turn) with a
``COMMIT`` of slot 19 after 300 of them, a complete PRB 100 alone, and a
one-beat PRB 100 followed in the next cycle by a complete PRB 101. PRBs 20,
100 and 101 have UEs in both banks. Outcomes on the 1.3 RTL:

.. list-table::
   :header-rows: 1

   * - Wait
     - Run of one-beat PRBs
     - Complete PRB alone
     - Complete PRB after a one-beat PRB
   * - 0, 1
     - swap
     - swap
     - swap
   * - 2
     - swap
     - swap
     - swap, and the second start is damaged (PRB 101 gets no word)
   * - 3, 4
     - withdraw first
     - withdraw first
     - withdraw first

Runs
----

On the 1.3 copy all twelve runs pass, in the sign-off's bench (``signoff run
signoff/pmud_metal.toml --only design,bench``, part of run r28)::

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   figures: bench_prb_cycles=128 bench_latency_cycles=18

The ``commit`` run now takes 0.92 s in Verilator (0.16 s before), 101,499
``clk`` edges.

``make bench-known-fault`` runs the same bench and cases with the RTL of the
1.1 copy, which is the function of 1.2, and passes only if the ``commit`` run
fails on its alternatives::

   FAIL  bench        15 of 16 items passed, 30 s
   fail run/test=commit: error word 0741970000000000 at edge 33126 fits no alternative
     (choice 3, alternatives alive 00000010 of 4)
   bench-known-fault: PASS  the commit run fails on the 1.2 RTL

With the simulator's error limit raised, a second failure shows in round 13,
a ``STATUS`` of bank 0 active under slot 6, the bank swapped back. Both are
the wait-2 rounds, as in r19.

Mutants of the patch
--------------------

Each was planted by hand in a copy of the 1.3 control and run through all
twelve runs of the main bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - ``swap_before`` stuck at 0
     - killed by ``commit`` (error word fits no alternative, choice 3)
   * - ``swap_before`` stuck at 1
     - killed by all twelve runs
   * - ``~swap_before`` dropped from ``swap``
     - killed by ``commit`` (``STATUS`` fits no alternative, choice 3)
   * - ``stale_start`` stuck at 0 in ``start_bank_valid``
     - killed by ``commit`` (error word fits no alternative, choice 3)
   * - ``stale_start`` dropped from the set of ``frame_error_seen``
     - survives
   * - reset of ``swap_before`` dropped
     - survives, also from random start states (seeds 1 to 3)

Both survivors are argued equivalent at the ports, not proved. A stale start
needs a start in the cycle before, which cuts the PRB before it short, so the
framer raises ``frame_error`` in the same cycle and the new term adds
nothing. ``prb_start`` is held low during the compute reset, so ``swap`` is 0
and ``swap_before`` clears within two reset edges without its own reset. The
plan asked for both terms, and the design keeps them.

Listed weaknesses
-----------------

* In the run of one-beat PRBs a damaged second start gives the same ports as
  a plain swap, so only the third stream shows the damaged outcome.
* The context holds four walk jobs. A start that finds the queue full is
  dropped, and a damaged PRB whose start was dropped loses its UEs' error
  words without ``error_overflow``. This was found by reading the context,
  not run. The case avoids it, and the specification's error-word rule does
  not state it. It holds for every release.
* The model applies the ``COMMIT`` of slot 19 right after the 300th one-beat
  PRB, though it lands a few cycles later. This is safe here only because the
  starts in between find no entries.
* The model bounds the error queue and raises an uncertain outcome where a
  burst could pass eight words. This case stays inside the bound, and
  ``error_overflow`` reads 0 in every ``STATUS`` read.
