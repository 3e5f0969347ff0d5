r67: probe of a compute reset that falls before the fabric reset
================================================================

The rounds of the ``hreset`` case with both resets (run r62) let ``rst_n``
fall 0.9 ns after ``hresetn``. This probe ran them with ``rst_n`` falling
first, on a copy of the 2.3 sources of commit 2d57334 in a scratch folder;
the bench change was not kept, and the committed bench and case are those of
run r62.

In the probe's bench the compute reset of a round is scheduled from the
start of the round's reset process, so that ``rst_n`` falls 0.9 ns before
``hresetn``, or at that start where the round's ``hresetn`` delay is shorter
than 0.9 ns (the first pair rounds, 0.1 ns before). The model's ``hreset``
case was written with ``rst_n`` falling first and rising after 8 or 80
``clk`` edges, the same 158 rounds otherwise. The rules judged are those of
the fabric reset alone, as in run r62.

.. list-table::
   :header-rows: 1

   * - Run of the probe's bench
     - 2.3 RTL
     - 2.2 RTL
   * - all twelve runs (``signoff run signoff/pmud_compact_resets.toml
       --only design,bench`` on the probe's copy)
     - design 14 of 14, bench 16 of 16 passed
     - bench 15 of 16: the ``hreset`` run fails
   * - pair rounds alone (``tests/faults/both_resets_rounds.py pair``)
     - BENCH PASS
     - BENCH FAIL, 20 failures
   * - error rounds alone
     - BENCH PASS
     - BENCH FAIL, 20 failures
   * - other-slave rounds alone
     - BENCH PASS
     - BENCH FAIL, 16 failures

So the order of the falls changes nothing on 2.3, as the record no longer
reads the compute reset, and the 2.2 fault shows in either order. The probe
is not part of the bench or of CI.
