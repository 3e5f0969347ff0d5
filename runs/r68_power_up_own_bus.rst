r68: power-up on a bus whose HREADY is the slave's own, the mend in RTL and its test
====================================================================================

Releases 2.3 and 3.1 took the reset off the AHB-Lite slave's record of the
data phase (``data_valid``, ``data_live``, ``data_stale``, ``error_second``)
so that a reset of both domains would not forget a held transfer (run r62).
The record then took its start value only at an ``hclk`` edge where the bus
showed HREADY high in the reset. The slave holds ``ahb_hreadyout`` low in
its reset, so on a bus where ``ahb_hready`` is that same signal the edge
never comes, and after power-up the slave answered from whatever the record
held. The interface asked the SoC's bus to hold HREADY high in its power-up
reset, which AHB-Lite does not require.

The mend
--------

``eco/pmud_powerup.patch`` (commit 4424205), applied after the resets patch
on the 2.3 copy (release 2.4, ``make powerup-source``) and on the 3.1 copy
(release 3.2, ``make power-powerup-source``). ``pmud_ahb.sv`` is equal in
both. While both resets are seen on ``hclk`` (``cold = hrst & rst_seen``,
the term that 2.2 had), we can't tell a held data phase from a power-up
value, so we end whatever the record holds with ERROR in the reset:

* ``error_first`` is ``data_valid & (cold | active & (refused | data_stale))``;
* in ``cold`` the record is written at every edge, whatever the bus shows:
  ``data_valid <= ~data_valid & address_take``, ``error_second <=
  error_first``, ``data_live`` and ``data_stale`` cleared;
* ``ahb_hreadyout`` is also high for ``cold & error_second & ~data_valid``,
  the ERROR's second cycle;
* ``complete`` is masked in ``cold``, so nothing is carried out there.

Two edges of ``cold`` leave the record empty from any value. Both resets are
low together at power-up, and with each held for four cycles of its own
clock (integration notes, "Clocks and resets") ``cold`` lasts three edges or
more. A data phase held through both resets still ends with ERROR, now in
the reset; an address phase taken in the ERROR's second cycle ends with
ERROR in turn.

The test
--------

The copies' bench has twelve runs, the most the sign-off allows, so the
power-up is added to all of them:

* The bus's HREADY is this slave's ``ahb_hreadyout`` (0.6 ns late) from
  power-up on, unless the second slave owns the data phase. The master
  drives ``ahb_hsel`` high and IDLE from power-up, with a random address and
  random write data left on the bus.
* ``+power_up=fabric_first`` releases ``hresetn`` after 4 ``hclk`` edges
  and ``rst_n`` after 42 ``clk`` edges; the other runs release ``rst_n``
  after 20 ``clk`` edges and ``hresetn`` after 20 ``hclk`` edges. Six runs
  (context, params, creset, hreset, ahb, status) take the first order.
* From the rise of ``hresetn`` the master reads ``HOST_STATUS`` (3 while
  ``rst_n`` is low, else 0), ``ID``, ``CARRIER``, ``THRESHOLD`` and
  ``NOISE_FLOOR``, then, with the compute side out of reset, ``STATUS``,
  ``COMMIT``, ``WITHDRAW``, ``STATUS_CLEAR``, a table word and
  ``HOST_STATUS`` again; with the fabric reset released first it clears
  ``compute_reset_seen``. Each read must give its reset value with OKAY,
  the first address phase must be taken within five edges of the rise, and
  in every IDLE data phase ``ahb_hresp`` must be low and, from five edges
  after the rise, HREADY high.
* In the rounds with both resets a data phase may end in the reset with
  ERROR, an address phase taken in the reset (or before the slave's own
  reset ends) may end with ERROR, and an ERROR held by the reset may last
  more than two cycles. A held write ending with OKAY and no effect still
  fails.

On the 2.4 copy ``signoff run signoff/pmud_compact_powerup.toml --only
design,bench,coverage,mutants`` passed: bench 16 of 16, lines 99.5% and
branches 99.1%, mutants 93.3% of all and 100% of control by the design's
own bench. The power-up reads move the workload by 120.4 ns: its second
slot now runs from 15,881.5 to 19,757.0 ns (``make power-powerup-window``),
and the sign-off's power window of 2.4 and 3.2 is 15,880 to 19,760 ns.

``make bench-powerup-fault`` (87 s) builds the 2.4 bench on the 2.3, 2.2 and
2.4 RTL and runs the ``params`` run in each order from the all-ones start and
16 random starts (``tests/faults/power_up_starts.py``):

.. list-table::
   :header-rows: 1

   * - RTL
     - zero start (sign-off's bench)
     - all ones and 16 random starts, each order
   * - 2.3
     - bench 16 of 16
     - 10 of 17 fail, all on the power-up: "ahb_hresp 1 in the data phase of
       an IDLE 0 hclk edges after hresetn rose" (one start at 4 edges)
   * - 2.2
     - ``hreset`` run fails: the held ``NOISE_FLOOR`` and ``THRESHOLD``
       writes end with OKAY after both resets (20 failures)
     - not run
   * - 2.4
     - bench 16 of 16
     - 17 of 17 pass

The script was seen to fail both ways: ``--expect pass`` on the 2.3 bench
ends "FAIL  compute_first: 3 of 5 starts failed", and ``--expect fail`` on
the 2.4 bench ends "FAIL  fabric_first: the all-ones start did not fail on
the power-up". From the zero start the 2.3 RTL passes, since its record then
starts empty; the fault shows only from other starts, which the sign-off's
gate simulation also runs (three random starts and all ones).

With the same 2.4 bench the ``hreset`` rounds with both resets print 302
ERROR and 66 OKAY responses on the 2.4 RTL against 208 and 160 on the 2.3
RTL: the pipelined ``THRESHOLD`` write that 2.3 took after the reset is now
taken in the ERROR's second cycle and ends with ERROR.

The four-state reset check
--------------------------

``scripts/check_reset_x.py --variants`` runs ``tests/reset_x_tb.sv`` on the
bus with this slave alone (``+bus=own``), released in either order, and
requires every output known and an OKAY with ``ahb_hreadyout`` high in
every cycle from 20 ``hclk`` cycles after the later release.

.. list-table::
   :header-rows: 1

   * - Netlist
     - tied
     - own, compute first
     - own, fabric first
   * - 2.2 synthesized
     - PASS
     - PASS
     - PASS
   * - 2.3 synthesized
     - PASS
     - FAIL, 280 of 280 cycles unknown
     - FAIL, 280 of 280 cycles unknown
   * - 2.4 synthesized and final
     - PASS
     - PASS
     - PASS

On 2.3 ``ahb_hresp`` is unknown from power-up on and ``ahb_hreadyout``
from the first edge after the slave's reset. The default (``tied``) is the
check as before, and the own checks of 2.4 and 3.2 run all three variants
(``RESET_X_VARIANTS``).

Not run
-------

The bench does not time HREADY against an edge's setup and hold window, as
before (run r57). No case powers up with only one reset low, which the
integration notes do not allow.
