Integration notes
=================

These notes are for the team that places ``pmud`` in the baseband SoC. The
SoC carries two copies, one per 100 MHz carrier, and each copy is a hard
macro with its own AHB-Lite slave and its own result stream.

Clocks and resets
-----------------

``clk`` must be the 1.2288 GHz compute clock (ten times the 122.88 MHz
sample rate) from the same source as the beamformer's, since the beamspace
interface is synchronous to it. ``hclk`` is the 400 MHz fabric clock and is
asynchronous to ``clk``. Both resets may be asserted at any time, alone or
together. A reset must stay low for at least four cycles of its own clock.
What each reset alone does is tabled in the PMUD specification, "What each
reset alone does".

Ports and budgets
-----------------

The beamspace input is on the west edge and assumes that the beamformer
launches from across the die: 530 ps of the 813.8 ps cycle are spent outside
the block, on data, valid and sideband and on ``bs_ready``. Results leave on
the east edge with 370 ps left outside. The AHB-Lite slave, on the east edge,
has 1.1 ns outside in each direction. All inputs were timed with a
``BUFx4_ASAP7_75t_R`` driver and all outputs with 5 fF. The port budgets count
from the mean clock arrival at the block's port registers, so the SoC's clock
tree must bring ``clk`` to the macro's pin with the latency given in the
Liberty views.

The block never stalls the beamformer: ``bs_ready`` is low only during a
compute reset. Results carry no back-pressure, so the receiver must take one
word in every cycle in which ``res_valid`` is high.

Programming sequence
--------------------

1. After reset, write ``CARRIER``, ``THRESHOLD`` and ``NOISE_FLOOR``.
2. For each slot, write the slot's UE table into the shadow bank, four words
   an entry with word 3 last, sorted by PRB, ending with an invalid entry if
   the table is shorter than 256 entries.
3. Write ``COMMIT`` with the slot number, between slots and at least 4,096
   compute cycles (3.3 µs) before the slot's first beat.
4. ``STATUS.commit_pending`` clears at the slot's first PRB. Only then can the
   next slot's table be written.
5. A slot that receives no PRB leaves the commit pending. ``WITHDRAW``
   reopens the shadow bank.
6. After a compute reset, ``HOST_STATUS.compute_reset_seen`` is set. Clear it,
   then write the whole table again and commit.

Views
-----

``make views`` builds the hand-off views from the routed database: GDS, LEF,
Liberty at SS and FF, the netlist, SPEF and the SDC of each mode. Each
corner's Liberty is written in a session of its own from the extracted wires. The macro's
supply pins are M9 straps. Signals use M1 to M7, so the SoC may route over the
block on M8 and above only where its own grid leaves room.
