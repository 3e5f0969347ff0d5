PMUD interface
==============

This document gives everything that can be seen at the ports of ``pmud``,
with the outcome of every case where two requests meet on one address or
resource. The function behind it is in the PMUD specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - compute clock, 1.2288 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - compute reset, active low
   * - ``bs_valid``
     - in
     - 1
     - ``clk``
     - west
     - beat offered
   * - ``bs_ready``
     - out
     - 1
     - ``clk``
     - west
     - beat taken at an edge where both are high
   * - ``bs_data``
     - in
     - 384
     - ``clk``
     - west
     - RE ``n`` (0 to 11): I at ``[32n+15:32n]``, Q at ``[32n+31:32n+16]``,
       16-bit signed
   * - ``bs_beam``
     - in
     - 6
     - ``clk``
     - west
     - beam, 0 to 63
   * - ``bs_symbol``
     - in
     - 4
     - ``clk``
     - west
     - symbol of the slot, 0 to 13
   * - ``bs_prb``
     - in
     - 9
     - ``clk``
     - west
     - PRB number
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - east
     - one result word in this cycle
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - east
     - result word (PMUD specification, Result word)
   * - ``hclk``
     - in
     - 1
     -
     - east
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - east
     - fabric reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[12:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``hclk``
     - east
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - ``hclk``
     - east
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, low in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 28
     -
     - south
     - scan chains 0 to 25 on ``clk``, 26 and 27 on ``hclk``

``res_valid`` and ``res_data`` come straight from flops. There is no
back-pressure on results. While ``res_valid`` is low, ``res_data`` holds the
last word sent, and it is zero after a compute reset. ``ahb_hburst`` and ``ahb_hprot`` are accepted and
ignored. In function ``scan_out`` is driven by the chains and carries no
meaning.

Release 1.1 adds the noise reference field to ``res_data``. Release 1.0
leaves bits 30:16 zero, and so do error words in both releases. The field is
the noise that the UE's decision was judged against, as a floating-point
value (PMUD specification, Noise reference field).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field (release 1.1)
   * - 30:26
     - exponent ``e``, 0 to 24
   * - 25:16
     - mantissa ``m``

Software reads the reference as :math:`m \cdot 2^e`, which is exact for
``e`` = 0 and below the block's value by less than 0.2% otherwise. For
example, bits 30:16 of 0x1FC4 give ``e`` = 7 and ``m`` = 964, a reference of
123,392 for a noise sum of 123,456.

AHB-Lite slave
--------------

The slave follows AHB-Lite: the address phase is taken when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ; IDLE and BUSY
get a zero-wait OKAY). Every access must be a word (``ahb_hsize`` = 2) at a
word address. ERROR takes two cycles as AHB-Lite requires: ``ahb_hreadyout``
low with ``ahb_hresp`` high, then both high.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x504D5544
     - constant
   * - 0x004
     - ``CARRIER``
     - RW
     - 0
     - [3:0] ``shift``, [13:4] ``n_id``, [16] ``group_hop_en``
   * - 0x008
     - ``THRESHOLD``
     - RW
     - 0x0400
     - [15:0] threshold, unsigned 8.8
   * - 0x00C
     - ``NOISE_FLOOR``
     - RW
     - 0
     - [29:0] noise floor
   * - 0x010
     - ``COMMIT``
     - WO
     -
     - [4:0] slot number; a write commits the shadow bank
   * - 0x014
     - ``WITHDRAW``
     - WO
     -
     - a write withdraws a pending commit
   * - 0x018
     - ``STATUS``
     - RO
     - 0
     - [0] ``commit_pending``, [1] ``active_bank``, [2] ``bank0_valid``,
       [3] ``bank1_valid``, [8:4] ``active_slot``, [16] ``frame_error``,
       [17] ``error_overflow``, [18] ``commit_late``; bit 31 is used by the
       status channel and reads 0. ``error_overflow`` means that words were
       lost: an error word dropped by a full queue, or, in release 2.1, a
       PRB start dropped by a full walk-job queue
   * - 0x01C
     - ``STATUS_CLEAR``
     - WO
     -
     - a 1 in bit 16, 17 or 18 clears that sticky bit of ``STATUS``; an
       event that sets the bit in the cycle in which the compute side takes
       the clear wins, so the bit stays set
   * - 0x020
     - ``HOST_STATUS``
     - RW1C
     - 0
     - [0] ``compute_reset_seen`` (write 1 to clear; a clear while
       ``compute_in_reset`` is 1 has no effect), [1] ``compute_in_reset``
       (read only)
   * - 0x1000 to 0x1FFF
     - UE table
     - WO
     -
     - entry ``haddr[11:4]``, word ``haddr[3:2]``; word ``w`` holds entry
       bits ``[32w+31:32w]``

Unlisted offsets, writes to ``ID`` and ``STATUS``, and any access that is not
a word get ERROR. Reads of write-only registers and of the UE table return 0
with OKAY. Fields not listed read as 0.

Words 0 to 2 of a UE-table entry are held on the fabric side. The write of
word 3 sends the whole entry to the shadow bank, so software writes word 3
last. Words 0 to 2 written for one entry and word 3 written for another send
the last words 0 to 2 with the index of word 3.

Commands and wait states
~~~~~~~~~~~~~~~~~~~~~~~~

Writes to ``CARRIER``, ``THRESHOLD`` and ``NOISE_FLOOR`` (which send the
whole parameter set), UE-table word 3, ``COMMIT``, ``WITHDRAW`` and
``STATUS_CLEAR`` become commands on one channel to the compute side. They are
carried out in the order written. A command write completes with OKAY once it
is launched. If the channel is still busy with the previous command, the
write is held with ``ahb_hreadyout`` low until it can be launched. The
channel takes a few cycles of each clock per command, about 15 ns.

``ahb_hreadyout`` is low while the slave is in reset, from ``hresetn`` falling
until about four ``hclk`` cycles after it rises, when the slave's own
synchronous reset ends. In releases 2.4 and 3.2 it is high in the reset only
for the second cycle of an ERROR response that ends a data phase while both
resets are on (below). It falls with the output of the reset synchronizer,
which ``hresetn`` clears asynchronously, before the reset reaches the logic:
at the slow corner 449 ps after ``hresetn`` falls at the pin on the 2.2
layout, 515 ps on the 3.0 layout, 440 ps on the 2.3 layout, 476 ps on the
3.1 layout, 439 ps on the 2.4 layout and 436 ps on the 3.2 layout (``make
reset-ready-delay``, with ``CPORTS_BUILD`` and
``POWER_BUILD`` set to the build folders of the later releases). The slave
carries out a data phase at the edge where the bus's HREADY, its
``ahb_hready`` input, is high, as the master ends it there. A master that is
not reset with ``hresetn`` sees these outcomes (releases 2.2 to 2.4 and 3.0
to 3.2, except where a bullet names releases):

* An ``hclk`` edge that comes so soon after the fall that the bus still shows
  ``ahb_hreadyout`` from before it (the delay above plus the bus's own) acts
  as an edge before the fall: a data phase that ends there is carried out
  and ends with OKAY, or ends its ERROR response, and an address phase taken
  there waits and is taken after the reset. After the first edge at which
  the bus shows ``ahb_hreadyout`` low, the outcomes below hold.
* A transfer whose address phase has not been taken when the bus shows the
  fall waits and is then taken, after the reset.
* A data phase that is open then, whether it is waiting for the command
  channel or would have completed at the next edge, is held through the
  reset and then ends with ERROR. It has no effect: a write is not carried
  out and nothing is sent. A master that is reset with ``hresetn`` has
  dropped the transfer, and the response goes to no one. An ERROR response
  whose first cycle came before the fall keeps ``ahb_hresp`` high through the
  reset and ends with its second cycle after it.
* On a bus where another slave's data phase completes while this slave is in
  reset, an address phase to this slave can be taken in the reset. Its data
  phase waits and is carried out after the reset.
* No data phase completes with OKAY while the slave is in reset.
* A command write that has ended with OKAY is launched, and the fabric reset
  drops a command that the compute side has not yet taken ("What each reset
  alone does" in the specification). A command write that ends less than
  about 0.7 ns before ``hresetn`` falls, or at an edge after the fall, can
  therefore have no effect though it ended with OKAY (run r57, in RTL
  simulation; the bound depends on the phase of ``clk``). Software that
  resets the fabric side writes such commands again after the reset.
* While the compute reset is seen on ``hclk`` during the fabric reset (both
  resets on, as at power-up, whichever falls first), the slave can't tell a
  data phase that a master still holds from the value that its record had at
  power-up. It therefore ends whatever the record holds with a whole ERROR
  in the reset, ``ahb_hresp`` high with ``ahb_hreadyout`` low and then both
  high, and has no effect, so a data phase held through both resets ends
  with ERROR, in the reset or after it, and an ERROR response in flight ends
  with its second cycle. An address phase taken in that second cycle, or
  behind another slave's data phase, ends with ERROR in turn. One taken in
  the fabric reset once the compute reset is no longer seen is carried out
  after the reset, with the response that "Errors and precedence" gives at
  that time: a parameter write while the compute side is still in reset gets
  OKAY, and its set is sent after that reset. The slave's own reset lasts
  until about four ``hclk`` cycles after ``hresetn`` rises, so an address
  phase taken in that time can also end with ERROR. Two ``hclk`` edges of
  both resets leave the record empty on any bus, and both resets are low
  together at power-up, so the slave starts from its own resets, also where
  ``ahb_hready`` is this slave's own ``ahb_hreadyout`` (releases 2.4 and
  3.2). Releases 2.3 and 3.1 keep the record through both resets and take
  its start value from an edge where the bus shows HREADY high in the reset,
  so on a bus where HREADY is this slave's own they can answer the first
  transfers after power-up from an unknown record, and releases 2.2 and 3.0
  clear the record, so a held write ends with OKAY and no effect (release
  notes, Known faults).
* ``hresetn`` is asynchronous, so the bus's HREADY changes at an arbitrary
  time after the fall. If it changes within the setup and hold window of an
  ``hclk`` edge, the master's registers and the slave's may each take either
  value, as for any asynchronous input; the bench does not time that window.

This departs from the AHB rule that a slave drives HREADYOUT high during
reset, so that the first access after a fabric reset is never lost. On a
shared bus the other slaves see the same wait states. Releases 1.0.1 to 2.1
keep ``ahb_hreadyout`` high for the first two ``hclk`` edges after
``hresetn`` falls and end a data phase held through the reset with OKAY and
no effect (the release notes, Known faults). The bench's ``hreset`` case, in
the copies of 2.2 and 3.0, sweeps the fall across an address phase, across a
held data phase and across the second cycle of an ERROR response, with
HREADY carried 0.6 ns late on the bench's bus, and reads the registers back.
In the copies of 2.3 and later the bench's bus has a second slave that holds
its data phases for nine wait states; the case adds falls in that slave's
data phase, with a ``THRESHOLD`` write taken behind it, and then runs all
three kinds of round again with ``rst_n`` falling 0.9 ns after ``hresetn``
and rising before it (8 ``clk`` cycles) or after it (80 cycles), the ERROR
rounds with falls across both ERROR cycles. In the copies of 2.4 and 3.2 the
bus's HREADY is this slave's ``ahb_hreadyout`` from power-up, with
``ahb_hsel`` high and IDLE driven in the reset. Six of the twelve runs
release ``hresetn`` first (``+power_up=fabric_first``), the others ``rst_n``.
From the rise of ``hresetn`` the master reads every register and requires
each reset value, OKAY with ``ahb_hresp`` low in every IDLE data phase, and
HREADY high in those from five edges after the rise.

Errors and precedence
~~~~~~~~~~~~~~~~~~~~~

The first row that applies gives the response.

.. list-table::
   :header-rows: 1

   * - Case
     - Response
   * - not a word, unlisted offset, write to ``ID`` or ``STATUS``
     - ERROR, nothing changes
   * - UE table, ``COMMIT``, ``WITHDRAW``, ``STATUS`` or ``STATUS_CLEAR``
       while the compute domain is in reset (``compute_in_reset``)
     - ERROR, nothing is written or sent
   * - UE-table write or ``COMMIT`` while ``compute_reset_seen`` is set
     - ERROR, nothing is written or sent
   * - UE-table write or ``COMMIT`` while ``commit_pending`` is set
     - ERROR, nothing is written or sent
   * - parameter write during a compute reset
     - OKAY; the register is written and the set is sent after the reset
   * - ``WITHDRAW`` with no commit pending
     - OKAY, no effect
   * - any other listed access
     - OKAY

``commit_pending`` is set on the fabric side by the ``COMMIT`` write itself,
so a table write in the next cycle already gets ERROR. It is cleared when the
compute side reports the end of the commit (swap, withdraw, or the withdraw
that a fabric reset causes). The compute side toggles a bit at every such end,
so a commit and a withdraw that follow each other closely can never leave the
pending bit stuck. A bank's valid bit is set when the bank is swapped in and
cleared only by a compute reset.

``STATUS`` is a copy on the fabric side that the compute side refreshes after
every change, over a four-phase handshake. A change on an idle channel is seen
there within 6 ``clk`` + 4 ``hclk`` cycles (14.9 ns) of the cycle that makes
it. A change that comes while a refresh is still in flight waits for it, up
to 12 ``clk`` + 10 ``hclk`` cycles (34.8 ns). A change made by a command takes
5 ``clk`` cycles more after the command write completes. These figures are
derived from the handshake's cycle count; the bench case ``status`` reads
``STATUS`` back to back through bursts of changes and fails if a read gives a
value the compute side never held, or if the last value is not seen within
the bounds it sets (14 ``hclk`` cycles after the beat that makes the last
change, 15 after a command write, 6 for an isolated change). In its run on
the RTL the last value was first read 8.5 to 22.8 ns after the beat that
made it. ``commit_pending`` reads 0 in the first read that shows the
swap or withdraw that ended the commit. That case does not exercise
``error_overflow``. The case ``withdraw_swap`` reads ``STATUS`` back to back
from a ``WITHDRAW`` that meets a swapping start, in 18 rounds that put the
withdraw at every cycle around the start's selection: each run of reads must
go from the armed commit straight to one order's outcome.

Meeting cases
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - commit received between slots, 4,096 or more cycles before the next
       slot's first beat
     - the next slot's first PRB start swaps; ``commit_pending`` then clears
   * - PRB start while the sequence table of a received commit is not ready
     - that PRB keeps the old bank; ``commit_late`` is set; the swap happens at
       a later PRB start
   * - ``WITHDRAW`` and a PRB start that would swap meet on the compute side
     - the command order on the compute side decides: a swap that happened
       first stands, and the withdraw has no effect; otherwise the commit is
       withdrawn and no swap happens. ``STATUS`` shows which, and its reads
       go from ``commit_pending`` 1 straight to that outcome. A start is
       ordered at the cycle in which the compute side selects its values,
       two ``clk`` cycles before it reaches the context, so a withdraw taken
       in that cycle or later comes after it (release 1.3; the specification,
       "Bank selection at a start"). In releases 1.0.1 to 2.1 a withdraw taken
       in the swapping start's selection cycle or the cycle after it shows
       in ``STATUS`` as a withdraw first and the swap a few reads later (a known fault, see the release notes, Known
       faults); 2.2 to 2.4 and 3.0 to 3.2 show only the swap
   * - a PRB start in the cycle right after a swap, whose values were selected
       before the swap and name the bank swapped out (only after a one-beat
       PRB)
     - release 1.3: no swap; the PRB is damaged, ``frame_error`` is set, and
       it gets no word. Releases 1.0 to 1.2 swap back to that bank instead
       (a known fault, see the release notes, Known faults). This happens
       only when the control took a ``WITHDRAW`` or fabric reset in the
       swapping start's selection cycle. Any other start right after a swap
       is a normal start on the new bank
   * - parameter write and a PRB start meet
     - the PRB uses the set in force at its first beat; the new set applies
       from the next PRB start
   * - compute reset in the middle of a PRB
     - the PRB is lost without a word; beats are dropped until the next start
       after the reset
   * - compute reset during a command
     - the command is lost; ``compute_reset_seen`` tells software to rewrite
       the table
   * - fabric reset while a UE-table command is on the channel
     - the entry is written whole or not at all
   * - UE-table write into the old bank after a swap, while a PRB that
       started before the swap still walks that bank
     - the entry waits until the walk ends (one cycle per entry, so up to
       about 256 ``clk`` cycles) and is then written; the next command
       write is held with ``ahb_hreadyout`` low meanwhile (bench case
       ``walk``)
   * - first AHB access in the cycle after ``hresetn`` rises
     - taken; a command write waits with ``ahb_hreadyout`` low until the
       channel has finished its own reset
   * - ``hresetn`` falls during an AHB transfer of a master that is not reset
     - releases 2.2 to 2.4 and 3.0 to 3.2: an edge at which the bus still shows
       ``ahb_hreadyout`` from before the fall acts as an edge before it; a
       data phase open after it ends with ERROR after the reset and has no
       effect; a transfer whose address phase was not yet taken waits and is
       taken after the reset ("Commands and wait states"). Releases 1.0.1 to 2.1 take an address phase in the first two
       ``hclk`` edges after the fall and end a data phase held through the
       reset with OKAY and no effect (a known fault, see the release notes,
       Known faults)
   * - ``hresetn`` and ``rst_n`` both low during an AHB transfer of a master
       that is not reset
     - releases 2.4 and 3.2: while both resets are on, the slave ends the
       data phase with a whole ERROR in the reset, and it has no effect; an
       ERROR response in flight ends with its second cycle ("Commands and
       wait states"). Releases 2.3 and 3.1 give the outcomes of ``hresetn``
       alone, and releases 2.2 and 3.0 end a data phase held through both
       resets with OKAY and no effect, also at the end of an ERROR response,
       and lose a write taken in the reset (known faults, see the release
       notes, Known faults)
   * - first beat in the cycle after ``bs_ready`` rises
     - taken; a PRB start is framed at once
   * - damaged PRB (sideband error or truncation)
     - ``frame_error`` set; every UE of the PRB gets an error word (but see
       the next row)
   * - PRB start while four earlier starts still hold walk jobs, queued or
       walking (runs of PRBs cut short by the next start, such as one-beat
       PRBs in consecutive cycles, where the fifth start can be the first)
     - release 2.1: the start is dropped with its PRB. The PRB is taken as
       damaged at once, ``frame_error`` is set, its beats are dropped as
       for a damaged PRB, it is never combined, and its pair stays free for
       the next PRB. Its
       UEs get no word, and ``error_overflow`` is set, whether or not the
       PRB has UEs. A start that finds a job free is queued and behaves as in
       2.0. Which start of a run is the first dropped follows from the walk
       lengths; the specification, "Walk jobs at a start (release 2.1)",
       gives the hold time of a job (cases ``walk_queue``,
       ``walk_queue_complete`` and ``walk_queue_boundary``)
   * - the same, in releases 1.0 to 1.3 and 2.0
     - the start gets no table walk, and ``error_overflow`` stays clear. If
       its PRB is damaged, ``frame_error`` is set, but its UEs get no error
       word. A complete PRB whose start was dropped gets no word, yet it is
       still combined under its pair, so a later PRB of that pair can be
       decided with the dropped PRB's energies and give wrong words. The
       next walk skips the PRB's entries. A known fault (the README, known
       faults; cases ``walk_queue`` and ``walk_queue_complete`` fail)
