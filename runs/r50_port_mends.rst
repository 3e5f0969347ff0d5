r50: the two faults at the ports, their mends and their tests
=============================================================

Two faults at the ports were found in the 2.1 function, and the 1.3 and 1.0
RTL carry the same logic. This run made the mends as a patch on the 2.1 copy
(``eco/pmud_ports.patch``, release 2.2) and on the gated 3.0 copy
(``eco/pmud_power_ports.patch``), added a test of each to the copies' bench,
and ran the tests on the RTL before and after the mends. Every figure below
comes from RTL runs of the simulator on the copies as the patches leave them,
and from ``make bench-ports-fault``, ``make prove-power`` and ``make
power-gate-plan`` on the commit that adds them.

A WITHDRAW that meets a swapping start
--------------------------------------

The control ended a received commit in the status word (its commit bit and
the toggle of ``resolved``) in the cycle after it took a ``WITHDRAW`` or a
fabric reset. A start whose values had been selected in the cycle of the
withdraw, or the cycle before, still swapped two cycles later on the bank it
had been given. The fabric side cleared ``commit_pending`` on the toggle and
read the old bank and slot in the same copy, and a few reads later the new
bank and slot: software that takes the first read with ``commit_pending`` 0
as the outcome concludes that the table was withdrawn while it is in force.

The mend holds the withdraw's effect on the status word for those two cycles
(``withdraw_held``). A swap within them ends the commit in the status word,
in the same copy that shows the new bank and slot; otherwise the withdraw
shows after the two cycles. ``commit_received`` itself still clears at once,
so the selection of later starts is that of 1.3, and the start in the cycle
right after such a swap stays damaged when the withdraw was taken in the
swapping start's selection cycle (PMUD specification, "Bank selection at a
start"). The fabric reset's withdraw (``hrst_seen``) takes the same path.

The test is 18 more rounds at the end of the copy's ``commit`` case, written
by the copy's ``model/gen_cases.py``. Each round puts slot A in force, arms
slot B, writes ``WITHDRAW``, releases a complete PRB 0 to 8 ``clk`` cycles
after the write completes (two rounds a wait) and reads ``STATUS`` back to
back from that write on, 20 reads. The model gives two alternatives, the
withdraw before or after the start, each with its words and its final
``STATUS``. A new bench operation judges the reads: an alternative stays
alive while each read shows either its armed value, before its final value
has been read, or its final value. The withdraw rounds of the case before
these rounds are unchanged.

.. list-table::
   :header-rows: 1

   * - RTL under the 2.2 bench and cases
     - ``commit`` run
   * - 2.2 copy
     - BENCH PASS; 33 choices, each with an alternative alive
   * - 3.0 copy with the mend
     - BENCH PASS
   * - 2.1 copy
     - BENCH FAIL: reads in the rounds of waits 1 and 2 (both repeats) show
       ``commit_pending`` 0 with the old bank and slot, then the new bank and
       slot (``000000dc`` after ``0000007b``, ``fits no alternative in its
       order``)
   * - 3.0 copy without the mend
     - BENCH FAIL, the same four rounds
   * - 1.3 copy
     - BENCH FAIL, the same four rounds
   * - 1.0 RTL
     - BENCH FAIL at the failure limit on word mismatches from the 1.1
       result format, before the new rounds. The same rounds, run as a case
       of their own while the test was written, failed on the 1.0 RTL in the
       same four rounds

A trace of the 2.1 control in the new rounds (a display of its cycle count
at each withdraw and swap, in a scratch copy) showed, for both repeats, the
withdraw in the swap's own cycle at wait 0, one cycle before the swap at
wait 1 and two cycles before it at wait 2, that is in the cycle after the
start's selection and in the selection cycle itself. From wait 3 on the
withdraw came before the selection and no start swapped.

AHB transfers met by the fabric reset
-------------------------------------

``ahb_hreadyout`` followed ``hrst``, which acts two ``hclk`` edges after
``hresetn`` falls, so the slave took an address phase in those edges. The
reset then cleared ``data_valid``, the record of the open data phase, and
after the reset ``ahb_hreadyout`` rose and ended whatever data phase the
master still held with OKAY, though nothing had been written or sent.

The mend:

* ``ahb_hreadyout`` and every action of the slave follow ``active``, that is
  ``hlive & ~hrst``, where ``hlive`` is the output of the reset synchronizer,
  which ``hresetn`` clears asynchronously. So the slave stops at the fall.
* ``data_valid`` and the response in flight are kept through the fabric
  reset. Only both resets together, as at power-up, clear them (``cold``).
* A data phase taken while the slave was active goes stale when the slave
  stops with it still open (``data_live``, ``data_stale``), and after the
  reset it ends with a two-cycle ERROR and no effect. A data phase taken
  while the slave is in reset, which a bus with other slaves allows, is
  carried out after the reset.

The test is a new bench operation at the end of the copy's ``hreset`` case,
with a master that is not reset: a ``NOISE_FLOOR`` write and a ``THRESHOLD``
write pipelined behind it, with ``hresetn`` falling at 25 offsets from
-2.35 ns to +2.45 ns around the edge that takes the ``THRESHOLD`` address
phase, and at 40 offsets from 0.1 ns to 19.6 ns after that edge, across the
data phase that the command channel holds and past its end. The reset lasts
4 to 7 ``hclk`` cycles. The master samples ``ahb_hreadyout`` and
``ahb_hresp`` 10 ps before each edge. For each write the bench requires:

* a data phase open when ``hresetn`` fell ends with ERROR after the reset,
* a write whose address phase was taken after the reset ends with OKAY,
* no data phase completes and no address phase is taken in the reset, and
  ``ahb_hreadyout`` is low at every edge more than 0.3 ns after the fall,
* after the reset both registers read the value of the last write that ended
  with OKAY after the reset, else their reset values.

.. list-table::
   :header-rows: 1

   * - RTL under the 2.2 bench and cases
     - ``hreset`` run
   * - 2.2 copy, 3.0 copy with the mend
     - BENCH PASS. A fall before the edge gives ERROR for ``NOISE_FLOOR``
       and OKAY for ``THRESHOLD``, which reads its value; a fall after it
       gives OKAY then ERROR, and both registers read their reset values
   * - 2.1 and 1.3 copies, 3.0 copy without the mend
     - BENCH FAIL at the failure limit, from the first fall on:
       ``ahb_hreadyout 1 at the edge 2.350 ns after hresetn fell``
   * - 1.0 RTL
     - BENCH FAIL at the failure limit on the earlier words of the case. The
       two sweeps, run as cases of their own while the test was written,
       failed on it as on 2.1, the held write with ``data phase open when
       hresetn fell ended with OKAY 12.400 ns after the reset rose``

``make bench-ports-fault`` puts the 2.1 RTL under the 2.2 bench through the
sign-off's bench, and passes only if the ``commit`` run fails on a read out
of order and the ``hreset`` run on a transfer met by the reset.

The bench keeps its twelve runs, as the sign-off allows no more, so both
tests extend existing cases in the copy. The locked bench, cases and design
file are unchanged, and so are the 2.1 patch and the earlier release patches.

What these runs do not cover
----------------------------

* The bench's master samples just before the edge, and the RTL has no
  delays. An edge less than the path from ``hresetn`` to ``ahb_hreadyout``
  after the fall (0.52 ns on the final 2.2 layout and 0.51 ns on 3.0, at SS
  in the flow's timing with the clear arcs enabled, from the pin through the
  synchronizer's clear to the port) may still see ``ahb_hreadyout`` high, and the
  outcome of that edge's transfer is not tested.
* When a compute reset overlaps the fabric reset, the slave forgets the open
  data phase, and a master that is not reset and still holds it gets OKAY
  with no effect. No case runs that; the interface states it.
* The fabric-reset path of the status mend (``hrst_seen``) is read from the
  RTL, not run: no case lets a fabric reset meet a swapping start.

Release 3.0
-----------

The 3.0 copy is now the 2.1 copy with the gating patch and then
``eco/pmud_power_ports.patch``, whose RTL hunks are those of the 2.2 patch
on the gated sources and whose bench, model and case hunks equal the 2.2
patch's. ``make power-source-check`` holds the 3.0 bench, cases and model
equal to the 2.2 copy's. ``make prove-power`` now takes the 2.2 copy as the
ungated reference: PASS, no output of the five gated units changes with
``scan_en`` low, and the three variants fail (159 s). ``make
power-gate-plan`` was run again on the 2.2 copy, since the ``commit`` and
``hreset`` cases grew: the two runs now take 186,421 and 19,747 cycles, and
``doc/clock_gates.tsv`` was written anew.
