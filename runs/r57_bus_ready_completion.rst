r57: the AHB slave ends a data phase where the bus shows HREADY high
=====================================================================

The AHB slave of 2.2 and 3.0 as laid out in runs r52 and r53 (commit bb5429a)
stopped as soon as ``hresetn`` fell: its own state (``active``, from the
reset synchronizer's output) went low at once, while ``ahb_hreadyout`` at the
port followed it only after the path to the port, 0.52 ns at SS on that 2.2
layout. An ``hclk`` edge in between could show the master a data phase
ending while the slave no longer carried it out. This run moved the slave's
completion onto the bus's HREADY, gave the copies' bench a bus with a delay,
added a test, and ran it on the RTL before and after. Every figure below
comes from RTL runs of the simulator on the copies, and from the make
targets named, on commit e6cc5ae.

The change
----------

In ``pmud_ahb`` the register write, the command launch and the end of an
ERROR response now follow ``ahb_hready``, the bus's HREADY, rather than the
slave's own state:

* ``complete`` is ``data_valid & ahb_hready & ~data_stale & ~refused``, where
  it was ``data_valid & active & ~data_stale & ~refused & ~stall``;
* the command channel's valid is ``complete`` for a command write with no
  folded parameter write and no replay pending, where it was the wish to
  launch, held by ``active``;
* ``error_second`` follows ``error_first`` at an edge where the slave is
  active or the bus shows HREADY high, where it was only where the slave was
  active.

While the slave owns a data phase, the bus's HREADY is its own
``ahb_hreadyout``, ``active & ~error_first & ~stall``; with ``data_valid``,
``~refused`` and ``~data_stale``, ``error_first`` is 0, so both forms of
``complete`` agree, and the channel's valid is met only where the launch was.
``ahb_hreadyout`` and the rest of the slave are unchanged. The same hunks are
in ``eco/pmud_ports.patch`` (2.2.1) and ``eco/pmud_power_ports.patch``
(3.0.1), whose bench, model and case hunks stay equal (``make
power-source-check``).

The test
--------

The copies' bench now carries ``ahb_hreadyout`` to the bus's HREADY, which
drives both the master's samples and the slave's ``ahb_hready``, with a
transport delay of 0.6 ns (``BUS_DELAY_NS``), longer than the path from
``hresetn`` to the port on either layout. The judging of the ``hreset``
case's pair rounds uses the same delay: an edge less than 0.6 ns after the
fall still shows the bus as before it.

27 new rounds at the end of the copy's ``hreset`` case (operation 0x19) write
``ID``, which ends with ERROR, and present a ``THRESHOLD`` read in the
ERROR's second cycle. ``hresetn`` falls from 0.975 ns before to 0.325 ns
after the edge that ends that cycle when nothing waits, in steps of 50 ps,
and the reset lasts 4 to 7 cycles. Each response must be whole, the read
taken at an edge after the fall must end with OKAY and 0x400 after the
reset, and ``THRESHOLD`` is read again afterwards.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``hreset`` run of the copies' bench
   * - 2.2 of r52 (commit bb5429a)
     - BENCH FAIL: every round whose fall comes 0.575 to 0.125 ns before
       the edge fails, 10 rounds, after which the run stops at the bench's
       limit of 20 failures; the ERROR's second cycle stays pending through
       the reset, and the read ends with ERROR after 7 to 10 ERROR cycles
   * - 2.2.1
     - BENCH PASS. In the 12 rounds the ERROR ends at the edge after the fall
       and the read ends with OKAY and 0x400 after the reset; with the fall
       earlier, the second cycle is held through the reset (9 to 12 cycles
       with ``ahb_hresp`` high); with it later, the read's data phase is open
       at the fall and ends with ERROR
   * - 2.1
     - BENCH FAIL at the failure limit in the pair rounds, as in run r50

All twelve runs of the copies' bench pass on the 2.2.1 RTL in the simulator,
and in the sign-off's bench (``signoff run signoff/pmud_compact_ports.toml
--only design,bench``, 16 of 16 items). ``make bench-ports-race-fault``
applies ``tests/faults/ahb_completion_own.patch`` (the three old lines) to the
2.2.1 copy and passes only if the ``hreset`` run fails on the read; it does.
``make bench-ports-fault`` still passes on the 2.1 RTL. ``make
power-gate-plan`` wrote ``doc/clock_gates.tsv`` again: the ``hreset`` run now
takes 23,288 cycles, and the gates and their flops are as before.

A probe of commands at the fabric reset
---------------------------------------

A trial variant of the new rounds, not kept in the bench, wrote
``STATUS_CLEAR`` with ``frame_error`` set (by a PRB with a wrong beam) and read
``STATUS`` after the reset, expecting every clear that ended with OKAY to
hold. On the 2.2.1 RTL it did not: the fabric reset reaches the compute half
of the command channel within about two ``clk`` cycles of the fall and drops
a command that the compute side has not yet taken, as the specification's
table "What each reset alone does" states. With the fall from 0.575 ns after
to 3.525 ns after the clear's end in steps of 100 ps, the clear was dropped
where it ended at an edge after the fall, and where it ended 0.025, 0.125,
0.325, 0.425 or 0.625 ns before the fall; it held where it ended 0.225 or
0.525 ns before, and from 0.725 ns before on. The outcome near the bound
follows the phase of ``clk``. The
interface and the integration notes now state it; it is not a test, since the
specification does not promise the clear.

What these runs do not cover
----------------------------

* The bench's bus has one delay, and its master and the slave sample it at
  the same instant. A fall whose effect reaches the bus within the setup and
  hold window of an edge can be taken apart by the master's and the slave's
  registers, as for any asynchronous input; no run times that.
* The register writes and command launches that now happen at an edge after
  the fall have no effect that outlives the reset (the registers reset, and
  the channel drops the command), so the bench does not see them; only the
  ERROR's end shows, and ``make bench-ports-race-fault`` rests on it.
