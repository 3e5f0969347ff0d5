r62: transfers held through a reset of both domains, the mend in RTL and its test
=================================================================================

Releases 2.2 and 3.0 clear the AHB-Lite slave's record of an open data phase
when a compute reset overlaps the fabric reset: ``cold = hrst & rst_seen``
cleared ``data_valid``, ``data_live``, ``data_stale`` and ``error_second`` at
every ``hclk`` edge at which both resets were seen on ``hclk``. After the
reset ``ahb_hreadyout`` rose with nothing recorded, so a master that is not
reset with ``hresetn`` got OKAY for a write that was not carried out, or OKAY
at the end of an ERROR response, and a write whose address phase was taken in
the reset was lost.

The mend
--------

``eco/pmud_resets.patch`` (commit 12f378e), applied after the ports patch on
the 2.2 copy (release 2.3, ``make resets-source``) and on the 3.0 copy
(release 3.1, ``make power-resets-source``): ``pmud_ahb.sv`` is equal in both
copies, and so are the bench, the cases and the model, so one patch serves
both. The ``cold`` term is gone and the record has no reset. At an edge
where the bus's HREADY is low the record keeps the open data phase; at an
edge where it is high and the slave is in reset, the update that was there
already sets the record to the bus's state (the address phase taken there,
or nothing open; ``error_first`` is low in reset), which is what ``cold``
gave, except that it keeps an address phase taken at that edge. A term that
acts only where HREADY is high and no address phase is taken would therefore
set the same values as the update it overrides, so none is kept. The record
takes its start value at power-up at such an edge; the interface and the
integration notes ("Clocks and resets") now ask that the bus show HREADY
high at one ``hclk`` edge while ``hresetn`` is low at power-up, as a bus
whose masters and interconnect are reset with the block does, and state
that a bus with this slave alone must hold ``ahb_hready`` high in its
power-up reset.

The test
--------

The patch changes the copies' bench and the ``hreset`` case (the bench holds
twelve runs, so the new rounds extend that case, as in 2.2):

* The bench's bus shows HREADY high while the bench's master and bus are in
  their power-up reset (released with the master's first cycle), and has a
  second slave that holds each of its data phases for a given number of
  wait states. HREADY is that slave's ready while it owns the data phase,
  and otherwise this slave's ``ahb_hreadyout`` 0.6 ns late, as before.
* 10 other-slave rounds with the fabric reset alone: a read of the other
  slave with nine wait states and a ``THRESHOLD`` write behind it;
  ``hresetn`` falls in the middle of each of the ten cycles of that data
  phase and rises 12 ``hclk`` edges later, so the write's address phase is
  taken in the reset. Its data phase must wait, end with OKAY after the
  reset, and ``THRESHOLD`` must read back the value written.
* The same three kinds of round again with a compute reset whose ``rst_n``
  falls 0.9 ns after ``hresetn`` and rises after 8 ``clk`` edges (before
  ``hresetn`` rises) or after 80 (after the fabric side has left its reset):
  13 falls across the edge that takes a pipelined ``THRESHOLD`` address
  phase and 20 across its held data phase (issue case A is of this kind),
  36 falls from 4.925 ns before to 0.325 ns after the end of an ERROR
  response's second cycle, so across both ERROR cycles (case B), and the 10
  other-slave falls (case C); 158 rounds. Each round reads its registers
  back after both resets, with the rules of the fabric reset alone.

On the 2.3 copy the twelve runs pass (``signoff run
signoff/pmud_compact_resets.toml --only design,bench``: design 14 of 14,
bench 16 of 16). The ``hreset`` run now simulates 41 µs instead of 19 µs
(0.26 s in RTL).

``make bench-resets-fault`` builds the 2.3 bench on the 2.2 RTL, which must
fail in the ``hreset`` run, and then runs each kind of round alone in the
part with both resets (``tests/faults/both_resets_rounds.py`` keeps one
kind), on the 2.2 RTL, where it must fail on its own rule, and on the 2.3
RTL, where it must pass:

.. list-table::
   :header-rows: 1

   * - Rounds kept
     - 2.2 RTL
     - 2.3 RTL
   * - pair (66 rounds)
     - BENCH FAIL, stopped at the bench's limit of 20 failures: the held
       ``NOISE_FLOOR`` or ``THRESHOLD`` write ended with OKAY 12.4 ns after
       the reset rose, and the register reads its reset value
     - BENCH PASS
   * - error (72 rounds)
     - BENCH FAIL, 20 failures: "the write to ID ended with OKAY", from the
       fall 4.925 ns before the second cycle's end on
     - BENCH PASS
   * - other slave (20 rounds)
     - BENCH FAIL, 17 failures: ``THRESHOLD`` reads 0x400 after a write taken
       in the reset ended with OKAY. The three rounds that pass have the
       short compute reset and the address phase taken 18.75 ns or more
       after the fall, when ``rst_n`` as seen on ``hclk`` had already risen
     - BENCH PASS

The target's last line: "bench-resets-fault: PASS  each kind of round with
both resets fails on the 2.2 RTL and passes on the 2.3 RTL" (72 s). It was
seen to fail on a bad input: with the 2.3 RTL given as the old one (``make
bench-resets-fault CPORTS_BUILD=build/pmud_compact_resets``) it ends with
"FAIL  the 2.3 bench passed on the 2.2 RTL". ``both_resets_rounds.py`` fails
on the 2.2 copy's ``hreset`` case, which has no part with both resets.

A probe with the bus showing this slave's ``ahb_hreadyout`` from power-up on
(a bus with this slave alone, no HREADY high in reset) and random initial
state passed the ``ahb`` and ``params`` runs for 16 seeds each. The bench
judges no response while its master is idle, so this shows neither that the
record starts clean on such a bus nor that it does not; the requirement
stands as written, and no case powers up with HREADY held low.

Other checks on the new copies
------------------------------

``make prove-power-resets`` (the 3.0 proof, with the 2.3 copy as the ungated
reference and the 3.1 copy as the gated one): PASS in 368 s, each variant
failed. ``make power-resets-source-check``: 109 files of the bench, cases and
model equal between the 2.3 and 3.1 copies; the gating patch touches 6 files
under ``rtl/``. ``make power-resets-gate-plan`` wrote
``doc/clock_gates_resets.tsv``: the ``hreset`` case's run grew from 23,288
to 50,417 ``hclk`` cycles, and each gate's planned count differs from
``doc/clock_gates.tsv`` in the ``hreset`` column alone; the other
columns are equal.

Not run here: a case in which the compute reset falls before ``hresetn``
(run r67 probed it later), and falls of ``rst_n`` swept across the edges (one
offset, 0.9 ns); the order of the falls does not reach the record, which no
longer reads ``rst_seen``.
