PMUD specification
==================

The PMUD is the PUCCH format 0 multi-user detector of one 100 MHz carrier of a
64-beam grid-of-beams radio unit. It takes the beamformer's beamspace output,
one PRB of one beam and one symbol per beat, and for every UE that software has
scheduled on a PRB it decides HARQ-ACK, SR or DTX and sends one 64-bit result
word. The block is one flat level, ``pmud``, built on ASAP7 for 1.2288 GHz
(813.8 ps), with four ``fakeram7_64x256`` and two ``fakeram_256x128`` macros.

Ports, registers and result fields are listed in the interface document
(PMUD interface, all sections). This document gives the function, the
arithmetic, the schedule, the reset behaviour and the physical plan.

Data flow
---------

A PRB is 128 beats: 64 beams of its first symbol, then the same 64 beams of the
second symbol. The sender may offer one beat every cycle with no gap between
PRBs, and ``bs_ready`` is high whenever the compute domain is out of reset, so
the block never stalls the beamformer.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Input capture and framing
     - ``pmud_capture``, ``pmud_framer``
     - registers the 400 input bits at the west edge, checks the sideband
       against the beat count and frames PRBs
   * - Despreader
     - ``pmud_despread`` (12 ``pmud_despread_slice``)
     - removes the base sequence, shifts, rounds and saturates to 10 bits
   * - Sequence generator
     - ``pmud_sequence``
     - Gold sequence, group number and cyclic-shift hopping for the slot
   * - Despread buffer
     - ``pmud_buffer``
     - four 64x256 macros, one per PRB pair and symbol
   * - Correlator lane
     - ``pmud_lane`` (``LANES`` copies)
     - 12-point DFT, bin rounding, hopping rotation, energies
   * - Subset combiner
     - ``pmud_combine``
     - 48 saturating accumulators and the copy register
   * - UE context
     - ``pmud_context``
     - walks the UE table, builds the shift owners and the per-UE records
   * - Decision
     - ``pmud_decide``
     - maximum, noise, threshold multiply, compare and result format
   * - UE table
     - ``pmud_uetable``
     - two 256x128 macros, active and shadow
   * - Compute control
     - ``pmud_control``
     - parameters in force, commit, bank and sequence swap, status
   * - Host interface
     - ``pmud_ahb``, ``pmud_cdc``
     - AHB-Lite slave, fabric registers and the crossings

``LANES`` in ``pmud_pkg`` sets the number of correlator lanes (1 or 2). With
one lane a PRB is combined in 128 cycles, with two in 64.

SRAM macros
~~~~~~~~~~~

All six macros are single-port memories with a synchronous read, and we take
their behaviour from the kit's model of the 256x128 macro. The kit has no
model of the 64x256 macro, so the same behaviour is assumed for it.

.. list-table::
   :header-rows: 1

   * - ``ce_in``, ``we_in`` at the rising edge
     - Memory
     - ``rd_out`` after the edge
   * - 1, 0
     - unchanged
     - the word at ``addr_in``
   * - 1, 1
     - ``wd_in`` written at ``addr_in``
     - the old word at ``addr_in``
   * - 1, unknown, or ``addr_in`` unknown
     - every word unknown
     - the old word at ``addr_in`` (unknown if ``addr_in`` is)
   * - 0, any
     - unchanged
     - unknown

The read word is therefore valid only in the cycle after the edge that read
it, and the design registers it there whenever it is needed later. For
example, the buffer's read multiplexer masks each macro's output with the
registered read select, so the unknown word of an idle macro never reaches the
lane. The kit's model ORs a written word into the old one, which no SRAM does,
so our testbench models replace the word. In two-state simulation their
unknown output becomes a random word that stays fixed for the run, not the
word last read.

Arithmetic
----------

Every step below is exact integer arithmetic. The reference model
(``model/pmud_model.py``) is the executable form of this section, and the RTL
must match it bit for bit.

Base sequence and hopping
~~~~~~~~~~~~~~~~~~~~~~~~~

The base sequence of length 12 is :math:`\bar r_u(n) = e^{j\varphi_u(n)\pi/4}`
with :math:`\varphi_u(n) \in \{-3,-1,1,3\}` from TS 38.211, Table 5.2.2.2-2
(type 1 low-PAPR sequences, :math:`M_{ZC}=12`), typed into
``pmud_pkg`` and the model. Sequence hopping is off (:math:`v=0`) and intra-slot
frequency hopping is off, because both symbols of a PRB arrive on the same PRB,
so :math:`n_{hop}=0`.

The pseudo-random sequence :math:`c(n)` is the length-31 Gold sequence of
TS 38.211, clause 5.2.1, with :math:`N_C = 1600`. With slot number
:math:`n_s` (0 to 19) and hopping ID :math:`n_{ID}` (0 to 1023), following
TS 38.211, clause 6.3.2.2:

* group number :math:`u = (f_{gh} + f_{ss}) \bmod 30` with
  :math:`f_{ss} = n_{ID} \bmod 30`, and
  :math:`f_{gh} = \left(\sum_{m=0}^{7} 2^m c(16 n_s + m)\right) \bmod 30`
  from :math:`c_{init} = \lfloor n_{ID}/30 \rfloor` when group hopping is
  enabled, else :math:`f_{gh} = 0`;
* cyclic-shift hopping for symbol :math:`l` of the slot (0 to 13):
  :math:`n_{cs}(l) = \left(\sum_{m=0}^{7} 2^m c(112 n_s + 8 l + m)\right) \bmod 12`
  from :math:`c_{init} = n_{ID}`.

The sequence generator steps both LFSRs eight positions a cycle and fills a
table of ``u`` and the 14 values of ``n_cs`` within 1,024 cycles of a commit.
The largest index it reaches is :math:`1600 + 112\cdot 19 + 8\cdot 13 + 7 =
3839` for slot 19. ``COMMIT`` values 20 to 31 are used as :math:`n_s` in the
same formulas, and slot 31 reaches :math:`1600 + 112\cdot 31 + 8\cdot 13 + 7 =
5183`.

Despreading
~~~~~~~~~~~

Each resource element :math:`x(n) = I + jQ` (16-bit signed) is multiplied by
:math:`\sqrt2\, e^{-j\varphi(n)\pi/4}`, which needs only adds:

.. list-table::
   :header-rows: 1

   * - :math:`\varphi(n)`
     - real part
     - imaginary part
   * - 1
     - I + Q
     - Q − I
   * - −1
     - I − Q
     - Q + I
   * - 3
     - Q − I
     - −I − Q
   * - −3
     - −I − Q
     - I − Q

The result, exact in 18 bits, is shifted right by the carrier's ``shift`` (0 to 15) with
round half up, :math:`(v + 2^{s-1}) \gg s` for :math:`s > 0` (arithmetic
shift), and saturated to the 10-bit range −512 to 511, on I and Q apart.

Buffer word
~~~~~~~~~~~

A buffer word holds one beam's 12 despread elements. Element ``n`` lies at
bits ``[20n+9:20n]`` (I) and ``[20n+19:20n+10]`` (Q). Bits 255 to 240 are
written as zero.

12-point DFT
~~~~~~~~~~~~

The lane computes :math:`X(k) = \sum_n z(n)\, e^{-j2\pi kn/12}` by the
prime-factor method, as four 3-point and three 4-point DFTs with no twiddles.
The input map is :math:`n = (4 n_1 + 3 n_2) \bmod 12` and the output map
:math:`k = (4 k_1 + 9 k_2) \bmod 12`, with :math:`n_1, k_1 \in 0..2` and
:math:`n_2, k_2 \in 0..3`.

For each :math:`n_2`, with :math:`a = z(3n_2)`, :math:`b = z(4+3n_2)` and
:math:`c = z(8+3n_2)` (indices mod 12), the 3-point DFT is computed at a scale
of :math:`2^{11}`:

.. math::

   Y_0 &= 2048\,(a + b + c) \\
   Y_1 &= 2048\,a - 1024\,(b + c) - j\,K\,(b - c) \\
   Y_2 &= 2048\,a - 1024\,(b + c) + j\,K\,(b - c)

with :math:`K = 1774`, the nearest integer to :math:`\sqrt3 \cdot 1024`.
Multiplying by :math:`-j` maps :math:`x + jy` to :math:`y - jx`. For each
:math:`k_1` the 4-point DFT over :math:`n_2` is

.. math::

   Z_0 &= Y_0 + Y_1 + Y_2 + Y_3 &\quad Z_1 &= Y_0 - jY_1 - Y_2 + jY_3 \\
   Z_2 &= Y_0 - Y_1 + Y_2 - Y_3 &\quad Z_3 &= Y_0 + jY_1 - Y_2 - jY_3

where :math:`Y_{n_2}` is the output :math:`k_1` of the 3-point DFT of
:math:`n_2`, and :math:`X(4k_1 + 9k_2 \bmod 12) = Z_{k_2}`. :math:`X` is thus
:math:`2^{11}` times the DFT, up to the error of :math:`K`, and is exact in 27
signed bits.

Each bin is then rounded to 12 bits: :math:`\lfloor (X + 4096) / 8192
\rfloor`, on I and Q apart, saturated to −2048 to 2047. This keeps the DFT
divided by four. A full-scale tone on one bin (12 × 511) gives 1533. Since
:math:`|X| < 2^{24}`, a rounded bin lies within ±1911 and the saturation never
acts, so the RTL leaves it out.

Hopping rotation and energy
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The energy of cyclic shift :math:`s` (0 to 11) for a vector of symbol
:math:`l` is :math:`E(s) = I^2 + Q^2` of bin :math:`(s + n_{cs}(l)) \bmod 12`.
It is exact in 24 unsigned bits. A UE with initial cyclic shift :math:`m_0`
that sends the hypothesis with offset :math:`m_{cs}` then appears at shift
:math:`(m_0 + m_{cs}) \bmod 12` in both symbols.

Combining
~~~~~~~~~

The 48 accumulators ``acc[s][j]`` (shift ``s`` 0 to 11, subset ``j`` 0 to 3)
are 30-bit unsigned and saturate at :math:`2^{30}-1`. Each shift has an owner
UE (see `Shift owners`_). For a vector of beam ``b``, ``acc[s][j]`` adds
``E(s)`` when ``b`` equals any of the four beam indices of subset ``j`` of the
owner of ``s`` (a beam listed twice counts once). The first vector of a PRB
loads instead of adding, so an accumulator that the first vector does not
enable starts at zero. One accumulator sees at most eight vectors of
:math:`2^{23}` or less, so the saturation cannot act on real input. It is kept
because it costs little and bounds any fault. After the PRB's last vector the 48 sums move into the
copy register for the decision. With two lanes both symbols of one beam are
added in the same cycle.

UE table entry
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``valid``
     - entry in use; the first invalid entry ends the table
   * - 9:1
     - ``prb``
     - PRB number of the UE's PUCCH
   * - 13:10
     - ``m0``
     - initial cyclic shift, 0 to 11
   * - 15:14
     - ``mode``
     - 0: one HARQ-ACK bit; 1: two HARQ-ACK bits; 2: one HARQ-ACK bit with
       SR; 3: reserved
   * - 111:16
     - ``subset``
     - beam index ``k`` of subset ``j`` at bits ``16 + 24j + 6k``, 6 bits each
   * - 127:112
     - reserved
     - written as zero, ignored

Entries are sorted by ascending ``prb``. A PRB carries at most six UEs.

Hypotheses
~~~~~~~~~~

The hypotheses follow TS 38.213, clauses 9.2.3 and 9.2.5. A hypothesis
``h`` of a UE sits at shift :math:`(m_0 + m_{cs}(h)) \bmod 12`.

.. list-table::
   :header-rows: 1

   * - ``mode``
     - ``h``: :math:`m_{cs}`
     - Result when ``h`` wins
   * - 0
     - 0: 0, 1: 6
     - ``harq`` = 00, 01
   * - 1
     - 0: 0, 1: 3, 2: 6, 3: 9
     - ``harq`` = 00, 01, 11, 10
   * - 2
     - 0: 0, 1: 6, 2: 3, 3: 9
     - ``harq`` = 00, 01, 00, 01; ``sr`` = 0, 0, 1, 1

``harq[1]`` is the first HARQ-ACK bit and ``harq[0]`` the second. With one bit
it is in ``harq[0]``. An entry with mode 3 gets an error word (see `Error
words`_), takes no shift and does not count among the PRB's UEs.

Shift owners
~~~~~~~~~~~~

The owners are built from the PRB's UEs in table order. UE ``u`` takes each of
its hypothesis shifts that no earlier UE of the PRB has taken. A hypothesis
whose shift is already taken is masked out for ``u``. The shifts that no UE
took, in ascending order, are then dealt to the UEs in turn: the ``q``-th
free shift (from 0) goes to UE ``q mod n``, where ``n`` is the number of UEs
on the PRB. Each UE thus has a set of hypothesis shifts and a set of noise
shifts, and its noise count ``c`` is the size of the second set. For example,
with two 4-hypothesis UEs at :math:`m_0 = 0` and :math:`m_0 = 1`, UE 0 owns
0, 3, 6 and 9, UE 1 owns 1, 4, 7 and 10, UE 0 gets noise shifts 2 and 8 and
UE 1 gets 5 and 11.

Decision
~~~~~~~~

For each UE, in table order:

1. The winner is the largest ``acc[s_h][j]`` over its unmasked hypotheses
   ``h`` and the four subsets ``j``. On a tie the lower ``4h + j`` wins. With
   every hypothesis masked the winning energy is 0, with ``h`` = 0 and ``j``
   = 0 and the shift of hypothesis 0.
2. The noise sum is :math:`N = \sum acc[s][j^*]` over the UE's noise shifts in
   the winning subset :math:`j^*` (34 bits).
3. With threshold ``T`` (unsigned 8.8, 16 bits) the UE is detected when
   :math:`256 \cdot E \cdot c > T \cdot N`. A UE with no noise shift uses the
   noise floor ``F`` (30 bits): detected when :math:`256 \cdot E > T \cdot
   F`. Both sides are exact (50 bits).
4. A UE that is not detected is DTX: ``harq`` and ``sr`` are 0, and the
   winning subset, shift and metric are still reported.

The metric is the winning energy's bits 29 to 14, :math:`\lfloor E /
2^{14}\rfloor`, which fits 16 bits without saturation and needs no divider.
It is reported for DTX too.

Result word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - UE table index
   * - 55:51
     - slot number of the bank in use
   * - 50:42
     - PRB
   * - 41
     - ``error``
   * - 40
     - ``dtx``
   * - 39
     - ``sr``
   * - 38:37
     - ``harq``
   * - 36:35
     - winning subset :math:`j^*`
   * - 34:31
     - winning shift :math:`s_{h^*}`
   * - 30:16
     - zero in release 1.0, the noise reference in release 1.1 (see `Noise
       reference field (release 1.1)`_)
   * - 15:0
     - metric

Noise reference field (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 leaves bits 30:16 of every result word zero. Release 1.1 puts
there the noise reference :math:`R` that the UE's decision was judged
against, so that software can form a per-UE SINR from the result stream
(:math:`E \cdot c / R`, or :math:`E / F` for a UE with no noise shift). R is
the noise sum :math:`N` of step 2 above, or the floor ``F`` for a UE with no
noise shift. A UE with every hypothesis masked has :math:`j^*` = 0, so its R
is subset 0's noise sum, or F.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 30:26
     - exponent ``e``
   * - 25:16
     - mantissa ``m``

While :math:`R < 2^{10}`, ``e`` = 0 and ``m`` = R exactly. Otherwise
:math:`e = \lfloor \log_2 R \rfloor - 9` and :math:`m = \lfloor R / 2^e
\rfloor`, so ``m`` lies in 512 to 1023 and :math:`m \cdot 2^e` is below R by
less than 0.2%. For example, R = 123,456 has :math:`\lfloor \log_2 R
\rfloor` = 16, so ``e`` = 7 and ``m`` = 964. Bits 30:26 are 00111 and bits
25:16 are 1111000100, a field of 0x1FC4 that adds 0x1FC40000 to the word,
and software reads back :math:`964 \cdot 2^7` = 123,392. Error words keep the
field zero. The latency, the PRB rate and the registers are those of
release 1.0.

The field holds any 34-bit R, but in this block N stays below
:math:`2^{26}`. The 12 energies of one vector add up to at most
:math:`4.8 \cdot 10^6` (Parseval's theorem on 10-bit despread elements) and
a subset sums eight vectors, so exponents above 16 come only from the floor,
up to ``e`` = 20 at :math:`F = 2^{30} - 1`.

Release 1.1 also corrects the operand of a UE with every hypothesis masked.
Release 1.0 took that UE's noise sum in the subset that won on the shift of
its hypothesis 0, not in subset 0. Take UE A (mode 1, :math:`m_0` = 0), which
owns shifts 0, 3, 6 and 9, and UE B (mode 0, :math:`m_0` = 3), whose two
hypotheses are masked and whose noise shifts are 2, 5, 8 and 11. When A wins
on shift 3 in subset 2, release 1.0 judged B against its noise in subset 2.
B's energy is 0, so it is DTX either way, but the field would carry the wrong
sum. In the decision the field is formed from stage 3's operand and carried
to the word by four registers beside the threshold product
(``s4_reference`` to ``s7_reference``), so the latency stays 18 cycles.

Release 1.1 is built as an ECO on the signed-off 1.0 layout, and the 1.0
RTL, model and cases stay as they are. The changes to the decision's RTL,
the model, the case generator and the cases are the patch
``eco/pmud_eco.patch``. ``make eco-source`` applies it to a copy of the
tracked sources in ``build/pmud_eco/src`` and writes the copy's
``design.json``, whose bench runs read the copy's cases
(``+cases=build/pmud_eco/src/tests/cases``). ``signoff/pmud_eco.toml`` runs
the sign-off's checks on that copy. The target fails when a hunk of the patch
does not apply exactly, with no offset or fuzz.

In the copy the ``noise`` case goes on after its 1.0 PRBs with PRB 70, the
A and B example above, and then PRBs 71 to 99. These sweep the despread
noise from 0.5 to 2000 (r.m.s. per part, saturating at the top) with noise
counts 10, 4, 2, 1 and 0, and write a floor before each PRB with a
floor-only UE, from 1 to :math:`2^{30} - 1`. The last PRB has a UE with
every hypothesis masked and no noise shift. Over the case's decided words,
in order, every bit of the field rises and falls, which the case generator
asserts.

Error words
~~~~~~~~~~~

A UE that cannot be decided gets an error word: its index, slot and PRB,
``error`` = 1, ``dtx`` = 1 and every other field 0. This happens when

* its PRB is damaged (see `Framing`_),
* its entry has mode 3,
* it is the seventh or a later UE of its PRB,
* its PRB's table walk had not reached it when combining started.

UEs whose PRB never arrived are skipped and get no word. Decided words leave
in PRB order and, within a PRB, in table order. Error words wait in a queue
of eight and leave in a cycle with no decided word, so their order relative to
decided words is free, and so is their order among themselves. A full queue drops the word and sets the sticky status
bit ``error_overflow``. In release 2.1 a PRB start that finds no walk job free
drops its PRB and sets the bit as well (`Walk jobs at a start (release
2.1)`_).

Framing
-------

The framer counts the beats that are taken (``bs_valid`` and ``bs_ready`` high
at a rising edge of ``clk``). Beat ``i`` of a PRB (0 to 127) must carry beam
``i mod 64``, the PRB's number, and symbol :math:`l_0` for ``i`` < 64 and
:math:`l_0 + 1` after, where :math:`l_0` is the symbol of beat 0.

* A beat with beam 0 starts a PRB when its PRB differs from that of the
  previous beat taken, when the previous beat taken completed a PRB, or when
  it is the first beat taken after a compute reset. So a PRB that repeats the
  number of the PRB before it (one PUCCH PRB in two slots) is framed. A start
  in the middle of a PRB ends that PRB as damaged.
* A beat that is not a start and does not match the count damages the PRB,
  sets the sticky status bit ``frame_error``, and is dropped. The framer then
  drops beats until the next start.
* Beats taken when no PRB is in progress and that do not start one (after a
  compute reset, or after a damaged PRB) are dropped without setting
  ``frame_error``.
* A PRB must not start on symbol 13, since it needs two symbols.

Only a PRB whose 128 beats all matched is complete. A complete PRB is
combined and decided. A damaged PRB is not combined, and its UEs get error
words.

The write side selects its macro pair with a bit that toggles when a PRB
completes, not at every PRB start. A damaged PRB's pair and context set are
therefore reused by the next PRB, which latches its own parameter set at its
first beat, and a skipped or truncated PRB can never write into the pair that
is being read.

Schedule and latency
--------------------

Cycle numbers count rising edges of ``clk``. Let ``W`` be the edge at which
the PRB's last beat is taken.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - W
     - capture registers load the last beat
   * - W+1 to W+3
     - despreader: I+Q and I−Q; shift and phase select; round and saturate
   * - W+4
     - the last beat is written to the buffer macro
   * - W+5 to W+132
     - one lane reads the 128 vectors, first symbol then second, beams 0 to 63
   * - t = W+132
     - the last vector is read (with two lanes, t = W+68)
   * - t+1
     - read data through the read multiplexer into the lane register
   * - t+2 to t+4
     - 3-point DFTs, 4-point DFTs, bin rounding
   * - t+5, t+6
     - squarer partial products, then their sum
   * - t+7
     - hopping rotation of the 12 energies
   * - t+8
     - combiner entry: the energies and one beam-match bit per accumulator
   * - t+9
     - accumulate, and copy the final sums
   * - t+10
     - the decision latches the records; best of each subset pair
   * - t+11 to t+13
     - best subset per shift, noise sums, hypothesis select, winner
   * - t+14 to t+16
     - threshold multiply
   * - t+17, t+18
     - compare, format, result register
   * - t+18
     - first result word of the PRB on ``res_valid``

The read start W+5 is fixed: with back-to-back input the next PRB but one
writes the same pair from W+133 on. The required bound is t+20. Two of the
four spare cycles went to splitting stages that placement showed to be too
deep (runs r02 and r03), and two are left. ``latency_cycles`` is the number
of edges from ``t`` to the edge after which ``res_valid`` is first high for
the PRB, and ``prb_cycles`` is the mean number of cycles per accepted PRB in
the sustained workload.

Three PRBs are in flight with back-to-back input: one arriving, one being
combined and one being decided. The context has two sets, and a set tag
travels with each vector through the lane so that the accumulators change set
exactly when the new PRB's first energy arrives. A set is freed after its
PRB's last accumulate. The decision takes a per-UE record (index, PRB, mode,
hypothesis shifts and mask, noise shifts and count) with the accumulator copy.

Table walk
~~~~~~~~~~

At each PRB start the context walks the active bank from where the last walk
stopped, into the set that the write side selects, after that set is free.
An entry with a lower PRB is skipped, an entry with the PRB is loaded, and a
valid entry with a higher PRB, an invalid entry or the end of the bank ends the
walk. Each entry costs one cycle after the first read. With back-to-back
PRBs the walk has about 115 cycles. The shift owners are built after the walk
ends, or after the PRB's last beat if the walk is still running then. The free
shifts are ranked at one edge, dealt with the noise masks at the next, and the
noise counts follow one edge later. A set's record must be complete before the
combiner takes the PRB's first energy and must hold until the decision latches
it. An assertion bound into the context and the combiner checks this for every
PRB, and each run of the assertion bench prints its smallest margin from the
last record write to the first energy (``record margin``). Over the twelve
runs of ``make check-assertions`` on commit f9e30cb it is 8 cycles, in the
``walk`` run, whose walks last up to the last beat. The other runs leave 110
cycles or more.
If the walk is not done at the PRB's last beat, the records already loaded are
decided normally and the rest of the PRB's entries get error words. The walk pointer returns to 0 at every bank swap.

Parameters, commit and bank swap
--------------------------------

The parameter set (shift, hopping ID, group-hopping enable, threshold, noise
floor) is held on the fabric side and sent to the compute side in one
handshake after every write to one of its registers. The set in force is
latched at each PRB's first beat and travels with the PRB: the despreader
uses its shift and the decision its threshold and floor.

Software writes the next slot's table into the shadow bank, then writes
``COMMIT`` with the slot number. The compute side then fills the shadow
sequence table from the hopping ID and group-hopping enable in force when it
takes the ``COMMIT``, and the committed slot number, so a ``CARRIER`` write
that arrives while the table fills does not change it. At the first PRB start after the sequence table is
ready, the UE banks and sequence tables swap, the slot number becomes the
active one, and the commit is no longer pending. Each PRB keeps the bank,
sequence table and slot number it started with.

Software must commit between slots, at least 4,096 compute cycles before the
next slot's first beat. A PRB start that finds a commit received but its
sequence table not yet ready keeps the old bank and sets the sticky status bit
``commit_late``. While a commit is pending, UE-table writes and a second
commit get an ERROR response. ``WITHDRAW`` cancels a pending commit and
reopens the shadow bank. A withdraw that reaches the compute side after the
swap has no effect. ``STATUS`` shows afterwards which happened: the pending
bit is clear in both cases, and ``active_slot`` and ``active_bank`` show
whether the swap took place.

Bank selection at a start (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The control selects the values for a start (bank, sequence table, slot) two
cycles before ``prb_start``. The framer takes the sequence table's shift and
phase in the cycle before ``prb_start``, and the context takes the bank and
slot at ``prb_start``. Release 1.3 fixes the order of a start and a
``WITHDRAW`` or fabric reset in cycles, with no window left open:

* A start is ordered at the cycle in which its values are selected, and a
  withdraw or fabric reset at the cycle in which the control takes it.
* A withdraw or fabric reset taken in that cycle or later comes after the
  start. If a ready commit was selected for the start, it swaps, and the
  withdraw then only ends a commit that has already ended (``resolved``
  toggles once, at the swap).
* A start in the cycle right after a swap had its values selected before the
  swap. If they name the bank that was just swapped out, the start does not
  swap. Its PRB is taken as damaged: the sticky bit ``frame_error`` is set,
  the context gets no valid bank for it, so no table is walked, and the PRB
  gets no word. The walk of the active bank goes on from where the previous
  PRB left it. This happens only when the control took a ``WITHDRAW`` or
  fabric reset in the swapping start's selection cycle. Any other start right
  after a swap is a normal start on the new bank.

In releases 2.2 to 2.4 and 3.0 to 3.2 the status word follows the same order. A withdraw
or fabric reset that ends a received commit reaches the status word (its
commit bit and the toggle of ``resolved``) two cycles after the control takes
it. If a start whose values were selected before it swaps within those two
cycles, the swap ends the commit in the status word, in the same copy that
shows the new bank and slot, and the withdraw shows nothing. Otherwise the
withdraw shows after the two cycles. In releases 1.0.1 to 2.1 a withdraw or
fabric reset taken in a swapping start's selection cycle or the cycle after
it ends the commit in the status word at once, and the swap follows two
cycles later, so the fabric side can read the commit withdrawn and then the
bank swapped (the release notes, Known faults).

Every other PRB keeps the bank, sequence table and slot that it started with,
``STATUS`` agrees with them, and a commit taken during a run of starts keeps
its sequence table until a later start swaps it in. Only a one-beat PRB
allows a start in the cycle after another start, and that PRB is damaged
anyway, since the next start cuts it short. A damaged start of this kind
therefore gives no ``error`` word for the UEs of its PRB. The review table
lists that departure from the error-word rule of `Error words`_ (Release 1.3,
M1).

In releases 1.0 to 1.2 such a start swaps back to the bank that no commit
armed, and with one-beat PRBs in consecutive cycles every later start swaps
again (review table, Release 1.1.1, R3; release notes, Known faults).

The change is one register and four terms in ``pmud_control``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Function
   * - ``swap_before``
     - register of ``swap``, cleared by the compute reset
   * - ``swap``
     - ``prb_start & (force_bank != active_bank) & ~swap_before``
   * - ``stale_start``
     - ``prb_start & (force_bank != active_bank) & swap_before``
   * - ``start_bank_valid``
     - ``force_bank_valid & ~stale_start``, the bank-valid flag that the
       context takes at the start
   * - ``frame_error_seen``
     - set by ``frame_error | stale_start``

Release 2.2 adds two registers and two terms to ``pmud_control``, and 3.0
carries them beside its clock gates:

.. list-table::
   :header-rows: 1

   * - Signal
     - Function
   * - ``withdraw_end``
     - ``(take_withdraw | hrst_seen) & commit_received & ~swap``
   * - ``withdraw_held[1:0]``
     - shift register of ``withdraw_end``, cleared by the compute reset and
       by ``swap``
   * - ``status_end``
     - ``commit_received & swap | (withdraw_held != 0) & swap |
       withdraw_held[1] & ~swap``, which toggles ``resolved``
   * - status commit bit
     - ``commit_received | (withdraw_held != 0)``

Walk jobs at a start (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each PRB start that reaches the context takes one of four walk jobs. A job is
held from the start until its walk ends. Its walk begins once the walks of
the jobs ahead of it have ended and the set it loads is free, and then reads
one entry a cycle after the first read, as `Table walk`_ describes. A set is
free after the last accumulate of the PRB that used it. So a job is held for
one cycle at the shortest, when no bank is valid or the walk pointer is
already past the bank's end, and at the longest for the walks of up to three
jobs ahead, the wait for its set and its own walk. With walks of 256 entries
that is more than a thousand cycles. Whole PRBs start 128 cycles apart, and
the walks of one bank share its 256 entries, so the queue fills easily only
with runs of PRBs cut short by the next start, such as one-beat PRBs in
consecutive cycles. No generated case of whole PRBs let the model see four
jobs that might still be held at a start.

Releases 1.0 to 1.3 and 2.0 drop such a start without a trace: its PRB gets
no walk, ``error_overflow`` stays clear, and a complete PRB whose start was
dropped is still framed and combined under its pair. No job holds that
pair's set, so a later PRB of the same pair can load the set first, and the
decision then gives words for the later PRB's UEs from the dropped PRB's
energies (review table, Release 2.1, W2; the README's known faults).

Release 2.1 drops the PRB with its start. In the cycle of ``prb_start`` the
context raises ``walk_drop`` when the count of held jobs is four. The framer
then closes the PRB as damaged: it accepts no more of its beats, the PRB never
completes, so it is never combined and its pair stays free for the next PRB,
and ``frame_error`` is set. No ``prb_damaged`` pulse is sent, since no job
belongs to the PRB. The control sets ``error_overflow``, which already means
that words were lost, with the same priority over a ``CLEAR`` as a dropped
error word, whether or not the PRB has UEs. The control's bank selection is
not changed, so a dropped start that finds a ready commit still swaps. A
start that finds a job free is queued as in 2.0, and in traffic where no
start is dropped every output is as in 2.0 (``make prove-walk``).

The model cannot see the cycle in which a walk ends, so it keeps an upper
bound of each job's end and one cycle as the lower bound. The upper bound is
the later of the jobs ahead and the set becoming free (141 cycles after the
last beat of the PRB that used it, from the schedule), plus one cycle for
each entry read and eight cycles for the start to reach the context, the
first read and the release. A start that finds four
jobs whose bounds have not passed may be queued or dropped, and the cases
give the bench both outcomes to choose from.

The change is one term in ``pmud_context`` and three in the framer and the
control:

.. list-table::
   :header-rows: 1

   * - Signal
     - Function
   * - ``walk_drop``
     - ``prb_start & job_count[2]``; the count never passes four, so this
       equals a start that finds no job free
   * - ``open_prb``
     - ``in_prb & ~walk_drop``, the framer's open PRB in ``accept`` and
       ``damage``; ``in_prb`` also clears on ``walk_drop``
   * - ``frame_error``
     - registered ``damage | walk_drop``
   * - ``overflow_seen``
     - set by ``error_overflow | walk_drop``

Clock gating (release 3.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The compute clock reaches about 15,000 flops and six SRAM clock pins, and
most of them load rarely. An accumulator takes a vector only when its beam is
one of the four beams of its subset of the shift's owner, the copy register
loads once per PRB, the context's record sets load during a walk, and nothing
loads between bursts. The ASAP7 kit has no enable flop, so in 1.0 to 2.1 such
a bank is clocked every cycle and holds through a multiplexer. The SRAM
Liberty also puts 1.345 pJ on every edge of a macro's clock pin, whether or
not ``ce`` is high, which made the six free-running macro clocks the largest
single item of the 1.3 layout's power (run r44).

Release 3.0 puts every such bank behind a ``pmud_clock_gate`` whose enable is
the bank's complete load condition in the 2.1 RTL, with the test enable on
``scan_en``. Where the enable equals the load condition of every register in
the bank (accumulators, copy slices, set values, noise masks and counts, free
ranks, job entries and entry registers), the hold multiplexer is gone, so a
gate that opened too often would change what a register holds and the bench
would see it. Records, beams, owners and the sequence tables keep a
multiplexer per register, because one enable covers several load
conditions, and ``make check-gating-power`` holds their gates to the plan.
The enables are built from flops of the cycle before the load, so that the
gate's early clock pin (about 160 ps ahead of its flops at SS, run r48) leaves the path
enough time. The input capture stays ungated, since ``bs_valid`` is not known
a cycle ahead. No register holds a different value in any cycle, which
``make prove-power`` proves against 2.1 with each gate modelled as its enable
and ``scan_en`` low.

.. list-table::
   :header-rows: 1

   * - Bank
     - Gates
     - Flops per gate
     - Enable
     - Duty in bursts / gaps
     - Region
   * - accumulator (s, j)
     - 48
     - 30
     - ``rst | entry_first | entry_hit[s][j]``
     - 6.2 to 6.5% / 0.02%
     - combiner
   * - copy slice of shift s
     - 12
     - 120
     - ``rst | entry_last``
     - 0.76% / 0.02%
     - combiner
   * - set values of set x
     - 2
     - 60
     - ``rst |`` claim of x at ``walk_start``
     - 0.38% / 0.02%
     - context, by the decision
   * - records of set x
     - 2
     - 180
     - ``rst |`` entry load into x
     - 1.3 to 1.4% / 0.02%
     - context, by the decision
   * - beams of set x
     - 2
     - 576
     - ``rst |`` entry load into x
     - 1.3 to 1.4% / 0.02%
     - combiner
   * - owners of set x
     - 2
     - 144
     - ``rst |`` entry load into x ``|`` deal (``fin_stage == 1``)
     - 1.7 to 1.8% / 0.02%
     - combiner
   * - noise masks of set x
     - 2
     - 72
     - ``rst |`` claim ``|`` deal
     - 0.76% / 0.02%
     - context, by the decision
   * - noise counts of set x
     - 2
     - 24
     - ``rst |`` claim ``| fin_stage == 2``
     - 0.76% / 0.02%
     - context, by the decision
   * - free ranks of set x
     - 2
     - 48
     - ``fin_start[x]``
     - 0.38% / 0%
     - context
   * - walk job entry e
     - 4
     - 60
     - ``rst | (job_push & job_tail == e)``
     - 0.19% / 0.02%
     - context
   * - entry registers
     - 1
     - 120
     - ``rst | read_valid``
     - 4.5% / 0.02%
     - context
   * - parameters in force
     - 1
     - 61
     - ``rst | take_param``
     - 0% / 0.03%
     - control
   * - sequence tables
     - 1
     - 122
     - ``rst | (commit_received & (sequence_u_write | sequence_ncs_write))``
     - 0% / 0.22%
     - control
   * - buffer macro m
     - 4
     - SRAM
     - the macro's ``ce``
     - 48% / 0%
     - beside the macro
   * - UE-table macro b
     - 2
     - SRAM
     - the macro's ``ce``
     - 1.9 to 3.5% / 0.7 to 1.2%
     - beside the macro
   * - lane, despreader and decision datapaths (as in 1.0)
     - 3
     - 2,568, 730 and 3,057
     - valid pipeline ``| rst``
     - 97%, 97% and 8.1% / 0.02%
     - their units

The duties are the cycles in which the load condition holds in the 2.1 RTL
on the workload case, over its bursts (14,283 cycles, from a slot's first
beat to its last result word) and its gaps (22,337 cycles), from
``doc/clock_gates.tsv`` (run r46), which also gives the other cases. The
remaining gap duty is the reset. Free ranks and the SRAMs have no reset, so
their enables leave it out. Each gate is an ``ICGx1`` RVT cell in the RTL,
which the bench's cell model covers, and the layout sizes it for its load
(``ICGx1`` or ``ICGx2`` LVT in 3.0, ``reports/cts_gates.txt``).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function period
     - Shift period
     - Setup / hold uncertainty
   * - ``clk``
     - 813.8 ps
     - 10 ns
     - 25 / 8 ps
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - 60 / 8 ps

The two clocks are asynchronous. Every crossing is bounded by
``set_max_delay -ignore_clock_latency`` of one destination period with
``set_false_path -hold``. The modes are ``func`` and ``shift`` (scan shift at
100 MHz on both clocks, ``scan_en`` high).

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``hresetn`` for ``hclk``. Each goes through a two-flop synchronizer wrapper
(asserted asynchronously, released synchronously) and then through two more
flops on its clock, and only the last of those drives the domain's logic,
which resets synchronously. No logic samples an asynchronously changing reset.
The synchronizer flops are not in the scan chains. ``bs_ready`` is a flop
alone. It falls at least one cycle before the compute logic's reset takes
effect and rises one cycle after that reset is released, so no beat is taken
while the logic behind the port is in reset.

Clock gates are ``ICGx*`` cells behind ``pmud_clock_gate``, with the test
enable on ``scan_en``. In 1.0 to 2.1 they gate the despreader, the lane and
the decision datapath when idle, and 3.0 adds the banks of `Clock gating
(release 3.0)`_. Every gate of a bank with a reset has the domain's reset ORed
into its enable, and valid and control flops are not gated, so the reset
reaches every register that has one.

What each reset alone does
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Compute reset (``rst_n``) alone
     - Fabric reset (``hresetn``) alone
   * - ``bs_ready``
     - low from at most three cycles after ``rst_n`` falls until after release
     - unchanged
   * - framer, buffer pair select, PRBs in flight
     - cleared; beats are dropped until the next PRB start
     - unchanged
   * - results
     - none until a new commit has swapped in a bank
     - unchanged
   * - parameters in force (compute side)
     - reset, then replayed by the fabric side after release
     - kept
   * - fabric parameter registers
     - kept
     - reset to their reset values; not sent
   * - UE banks
     - both marked invalid; contents kept but never used
     - unchanged
   * - held UE-table words 0 to 2 (fabric side)
     - kept
     - cleared to zero
   * - commit pending
     - cleared on both sides
     - cleared on the fabric side; the compute side withdraws it
   * - command handshake in flight
     - dropped; the fabric side frees the channel
     - dropped unless the compute side had taken it, in which case it
       completes whole
   * - compute status (``STATUS``)
     - reset; reads get ERROR during the reset
     - fabric copy reset, resent by the compute side
   * - ``HOST_STATUS.compute_reset_seen``
     - set
     - cleared
   * - AHB port
     - accesses to the UE table, ``COMMIT``, ``WITHDRAW``, ``STATUS`` and
       ``STATUS_CLEAR`` get ERROR
     - in reset, ``ahb_hreadyout`` low from the fall of ``hresetn``; an
       edge at which the bus still shows it high acts as one before the
       fall, and a data phase open after it ends with ERROR after the reset
       (releases 2.2 to 2.4 and 3.0 to 3.2; the PMUD interface, "Commands and
       wait states")

When both resets are low at once, each does what its column gives. At the
AHB port, while the compute reset is seen on ``hclk`` during the fabric reset
(``cold`` in ``pmud_ahb``, both reset outputs high), the slave ends whatever
its record of a data phase and of an ERROR response in flight holds
(``data_valid``, ``data_live``, ``data_stale``, ``error_second``) with a
whole ERROR in the reset and then empties it, whatever the bus shows
(releases 2.4 and 3.2). Outside that the record has no reset and follows the
bus's HREADY alone, so the fabric reset's row holds. Both resets are low
together at power-up, so the record starts empty after two ``hclk`` edges
of both resets on any bus. Releases 2.3 and 3.1 keep the record through both
resets and take its start value from the bus, and 2.2 and 3.0 clear it
(release notes, Known faults).

While ``compute_reset_seen`` is set, UE-table writes and ``COMMIT`` get ERROR.
The bit is set by a compute reset that the fabric domain sees while it is out
of reset, so a power-up in which ``hresetn`` is released after ``rst_n``
leaves it clear.
Software clears the bit and then writes the whole table again, so a table
half written before a compute reset can never be committed.

Physical plan
-------------

Timing budget
~~~~~~~~~~~~~

At SS (0.63 V, 100 °C) an LVT scan flop takes about 73 ps from clock to Q and
24 ps of setup. With 25 ps of uncertainty, about 25 ps of skew and 15 ps of
OCV on the clock paths, 651.8 ps of the 813.8 ps period remain. The 5% late
derate on about 620 ps of cells and wires costs another 31 ps, and we keep
about 40 ps for the growth from placement to routing. Each stage is therefore
held to 580 ps after placement and 500 ps after synthesis. Long paths are
fixed in the RTL, not in the flow.

These budgets count the data path from the launching flop's output to the
capturing pin, so they leave out clock-to-Q, and they are taken without the
derate. The stage table (``doc/stage_table.rst``, ``make stage-table``)
measures every routed stage the same way. On the release layout (run r13)
four stages on ``clk`` are over 580 ps, by 3.0 to 19.6 ps, which is within
the 40 ps kept for routing. The longest is t+10 at 599.6 ps, and the least
slack of a register stage is 38.3 ps at t+2.

On the west edge 813.8 − 530 = 283.8 ps remain for the input buffer, the wire
and the capture flop's setup (259 ps after uncertainty), so the 400 capture
flops and ``bs_ready`` sit within about 10 µm of the edge. Results have
813.8 − 370 = 443.8 ps from the result flops' clock edge, and AHB-Lite has
2.5 − 1.1 = 1.4 ns each way.

Outline
~~~~~~~

The six macros cover 4 × 33.25 × 46.8 + 2 × 16.72 × 84.0 = 9,033 µm². The
outline was sized once, when the RTL froze, at 53% starting utilization and
1.3 times as tall as wide. That netlist had 10,349 µm² of cells, so the core
is (10,349 + 9,033) / 0.53 = 36,570 µm², and :math:`\sqrt{A/1.3}` on the
0.054 µm site grid with the height on the 0.27 µm row grid gives a core of
167.724 µm by 218.160 µm. A 2.16 µm margin on each side makes the die
172.044 µm by 222.480 µm (38,276 µm²). The layout settings fix these figures,
so a later netlist changes the utilization and never the die.

Floorplan
~~~~~~~~~

The data flows west to east.

* ``bs_*`` pins are spread over the middle two thirds of the west edge on M4
  and M6, with ``clk`` and ``rst_n``. The capture column lies within 10 µm of
  the edge.
* The despreader slices are stacked north to south in element order just east
  of the capture column.
* The four buffer macros form a 2 × 2 block in the middle of the core. The
  west column is mirrored so that its pins face east, and the 10 µm channel
  between the columns holds the write bus, the read multiplexer and the lane
  input registers.
* Lane, combiner and decision lie east of the block and in the bands north and
  south of it.
* The two UE-table macros stand in a column about 20 µm in from the east edge,
  one in each half, pins facing west.
* ``res_*``, ``ahb_*``, ``hclk`` and ``hresetn`` are on the east edge, with
  the result flops and the AHB slave in the strip east of the UE-table macros.
  A region holds them there, as another holds the capture column.
  Scan pins are on the south edge.

Macros get a 2 µm halo and soft blockages in narrow channels, and sit flush
with a core edge or at least 14 µm from it so that no short row loses its
taps.

The picture below is the routed layout with each unit in its own colour.
``make unit-image`` draws it from the routed DEF, so it is generated again
with every final layout. A cell takes the colour of the unit whose instance name it starts with, and the
six macros are outlined.

.. image:: pmud_units.png
   :width: 420

.. list-table::
   :header-rows: 1

   * - Colour
     - Unit
     - Instances
   * - red
     - Input capture and framing
     - ``u_capture``, ``u_framer``
   * - orange
     - Despreader
     - ``u_despread``
   * - brown
     - Despread buffer, macros and logic
     - ``u_buffer``
   * - yellow
     - Correlator lane
     - ``u_lane``
   * - green
     - Subset combiner
     - ``u_combine``
   * - teal
     - UE context
     - ``u_context``
   * - blue
     - Decision
     - ``u_decide``
   * - mauve
     - UE table, macros and logic
     - ``u_uetable``
   * - pink
     - Compute control, with the sequence generator
     - ``u_control``
   * - indigo
     - Host interface and reset synchronizers
     - ``u_ahb``, ``u_cdc``, ``u_reset_*``
   * - grey
     - Clock tree, repair, hold and port buffers, and the top level's own gates
     - all other cells

In the final layout the data can be followed around the buffer block. The
capture flops (red) line the west edge with the despreader (orange) just
east of them, and the despread words go into the buffer block (brown). The
lane (yellow) fills the band south of the block, the combiner (green) the
band north of it, and the decision (blue) lies north and east of the block
towards the UE-table column (mauve). The context (teal) fills the south-east
corner and the space beside the tables, with control (pink) and the
crossing and reset synchronizers (indigo) in the gap between the two tables.
The AHB slave and the result flops stand in the strip east of the tables.

Broadcast registers
~~~~~~~~~~~~~~~~~~~

A register that feeds a whole array of slices or accumulators is copied in
the RTL, one copy per consumer group, and synthesis keeps every copy, so that
each copy is placed beside its group. We copy in the RTL rather than in a
layout step because the copies then stand alike in the RTL, both netlists and
the equivalence check, and the scan stitching takes them like any other flop.
The groups were chosen from the broadcast-register report on the layouts of
run r10 (``make broadcast-registers``).

.. list-table::
   :header-rows: 1

   * - Register
     - r10 fanout and sink spread
     - Copies
   * - per-carrier shift (framer)
     - 519 to 987 loads a bit over 110 µm of the slice stack, 16 to 28
       repeaters
     - 12, one per despreader slice
   * - beam index of the vector (lane, last stage)
     - 385 loads a bit over 78 × 49 µm, placed slack down to −35.6 ps
     - 4, one per subset row of the combiner

The shift owners already have one register per subset row. The other
registers on the report were left single, because their sinks lie close
together or their slack is large: the lane's n_cs register (sinks within
55 µm), the buffer's read selects (a 10 µm channel, +229 ps placed), the
combiner's first and last flags (+64 ps placed) and the compute reset
synchronizer, whose output is buffered as a reset tree. The cloned-register
list, which ``make cloned-registers`` writes from the routed layout, gives
every copy with its fanout and slack before and after.

Power grid
~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has M1 and
M2 rails, M5 and M6 straps over the logic and macros (whose supply pins are on
M4), M7 straps joining them upward, and an M8 and M9 mesh whose M9 straps are
the block's supply pins. The static drop is held to 2% of the supply per rail,
14 mV at the typical 0.7 V, with 3.0 mW for each 64x256 macro and 1.5 mW for
each 256x128 macro. At about 60 mW on 0.03 mm² the block draws about 2 W/mm².
Releases 1.0 to 2.1 signed the drop off at the mean power of the whole
workload, gaps between slots included. Releases 2.2 to 2.4 and 3.0 to 3.2 sign
it off over a burst at the rated throughput: the second slot of the workload,
36 PRBs back to back from its first beat to its last result word (15,760 to
19,640 ns of the run, and 15,880 to 19,760 ns in 2.4 and 3.2, whose bench
reads the registers at power-up first).

Clock tree
~~~~~~~~~~

One trunk brings ``clk`` from the west edge. The macros' clock pins join the
register tree. The capture flops on the west edge and the result flops on the
east edge must arrive within 40.7 ps (5% of the period) of the mean arrival.
Flops and clock buffers are LVT, and SLVT cells stay under 32% of the count.

Scan
~~~~

Scan chains are kept per clock domain, balanced by flop count, no longer than
600 flops, and stitched by location after the first global placement.
``pmud_pkg::SCAN_CHAINS`` fixes the port width at 28: 26 chains on ``clk``
(about 580 flops each) and 2 on ``hclk``. No chain ends on a synchronizer's first stage.

An ECO adds its new flops to the chains without restitching them. The flops
of one new register (15 in release 1.1) go in as one group, ahead of the 1.0
flop nearest to the group, and each group takes a chain that no other group
of the same ECO took. So a chain grows by one group at most and stays within
600 flops, and the ``clk`` chains may then differ by up to the group size
plus one (16 flops) instead of one. Restitching all chains to rebalance them
would move every SI connection of the 1.0 layout for no gain in test time
worth that, since the longest chain sets the shift time and grows by only
2.7%. ``make eco-own-checks`` runs the floorplan check on the ECO layout
with this allowance (``--eco-flops 15``).

The balance rule is cumulative across changes. Chains stay at 600 flops at
most, and their spread is one flop plus the flops that ECOs have added since
1.0 (15 after release 1.1, so 16). The spare flops of release 1.2 are in no
chain. A spare flop that a later metal-only change uses joins a chain of its
own clock domain between two flops of its own leaf, never a ``clk`` chain
for an ``hclk`` flop, and counts towards the spread. The scan-shift and
floorplan checks take the spare flops from the spare map (``--spares``):
each listed flop must be tied low on D, SI, SE and CLK and in no chain, and
their count must equal the planned one.

ECO on the layout
~~~~~~~~~~~~~~~~~

Release 1.1 is made on the routed 1.0 database by ``make eco-layout``
(``flow/eco_reference.tcl``), into ``build/pmud_eco``. The patched copy is
synthesized whole, and ``scripts/eco_patch.py`` takes from that netlist the
registers that the change adds or gives a new next state, by name: the 60
flops of ``s4_reference`` to ``s7_reference`` and result bits 30 to 16. It
copies their next-state cones back to 1.0 registers, leaving out the buffers
that synthesis put in. Result bits 30 to 16 keep their 1.0 flops, and the
AND gate that held each of them at zero is removed. The operand correction of
stage 3 is a select in front of each ``s3_operand`` flop (an AO22 and an
inverter a bit, and five gates for the select), so the 1.0 cone stays as it
is and feeds the select.

The 1.0 ports, pins, outline and placement stay, and so does the clock tree,
which only gains the new sinks. Logic, netlist and base layers can't be kept
by a change of function, because the new gates need cells, connections and
sites of their own. Every 1.0 cell is locked and dont_touch while the new
cells are legalized and the new nets repaired, and a 1.0 net that gains loads
gets one new pin, a buffer that drives them. The new cells start at the mean
of the placed pins they meet. The carried stages start beside the threshold
multiply and the result logic in the host strip, whose region group it
joins. The new flops hang on leaves of the decision's gated tree that already
clock its stage registers, the nearest first and four new sinks a leaf at
most, so no new tree level comes in. Every 1.0 net whose pins changed is
routed again in full, the rest keep their wires, and the flow stops if a 1.0
cell has moved. ``signoff/pmud_eco.toml`` holds the result to the same
limits, with a ``[frozen]`` table against the 1.0 layout and the ECO's own
goals (no cell moved or resized, no more than the 15 gates removed, 128
cycles a PRB and a latency of 20 cycles at most).

Spare cells (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 and 1.1 hold no spare cells, so any change of function after
them would need new base layers. Release 1.2 adds groups of spare cells to
the routed 1.1 database so that the next change can be made in metal alone.
The spares are that capacity and nothing else, so every 1.1 cell keeps its
master and place, and the function stays that of 1.1.

A group holds the cells that a metal-only fix most often needs:

.. list-table::
   :header-rows: 1

   * - Cells
     - Master
     - Serves
   * - 2 INV, 1 BUF
     - ``INVx1``, ``BUFx2``
     - invert or buffer a signal
   * - 2 NAND2, 2 NOR2
     - ``NAND2x1``, ``NOR2x1``
     - gate an enable, a reset or a next state with one or two terms
   * - 1 AOI22, 1 OAI22
     - ``AOI22x1``, ``OAI22x1``
     - a 2:1 select (with an inverter)
   * - 1 XOR2
     - ``XOR2x1``
     - an equality bit
   * - 2 HB
     - ``HB1xp67``
     - the hold delay that a metal-only change can't get from repair
   * - 2 scan flops
     - ``SDFHx1``
     - a new register bit, or a spare latency cycle
   * - 1 TIELO, 1 TIEHI
     - ``TIELOx1``, ``TIEHIx1``
     - tie every input of the group

All 16 are LVT (``_ASAP7_75t_L``), about 1.9 µm² a group. A metal-only
change can't swap a threshold voltage later, and the decision, where changes
have landed so far, has the least slack. Each input is tied to the value of
least leakage, and the outputs are left open. A spare flop has D, SI, SE and
CLK tied low, so it is no sink of the clock tree, adds no clock power and is
in no scan chain. The group's cells are named ``spare_gNNN_`` with their role
(``spare_g007_nand1``), and its two tie nets ``spare_gNNN_lo`` and
``spare_gNNN_hi``. The spare map (``doc/spare_map.rst``) gives each group's
place and its tie values.

Every standard-cell site must lie within 15 µm (Manhattan distance, to the
nearest spare cell) of a group. The groups stand on a checkerboard lattice
over the standard-cell area: columns 15 µm apart, points 30 µm apart in a
column, and every other column shifted by 15 µm. No point is further than the
spacing from such a lattice in Manhattan distance, where a square grid would
need a pitch of 15 µm for the same bound and so twice the groups. A group's
cells spread about 1.4 µm around its point, so the generator also tries
spacings down to 13.6 µm and keeps the one that needs the fewest groups. A
group whose lattice point falls on a macro, its halo or a placement blockage,
or finds no free sites, moves to the nearest free place. Groups are then
added where the bound would still fail, and dropped where their neighbours
already cover the sites. Six groups stand within 5 µm of the decision's stage
registers of t+13, t+14, t+15 and t+16, the capture edge and the result
flops. Their stages have 20 to 90 ps of slack at SS, and a gate 15 µm away
costs about 20 to 30 ps of wire there. Groups that fall in a region (the
capture fence or the east strip) join that region's group.
``scripts/spare_map.py`` derives the count from the 1.1 layout, and the same
script writes the spare map and the count that the sign-off's goal holds:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - spare groups
     - 0
     - 102
   * - placed standard cells (no fill, taps or macros)
     - 90,821
     - 92,453
   * - cell and macro area
     - 22,371.0 µm²
     - 22,565.8 µm²
   * - utilization of the core
     - 61.14%
     - 61.67%

The spares are placed by ``make spares`` (``flow/spares.tcl``) on the routed
1.1 database, into ``build/pmud_spares``. Fill is removed, every 1.1 cell is
locked and dont_touch, and the groups are placed on free sites. The tie nets
are routed incrementally, the spares are set dont_touch once their tie nets
are connected, fill goes back in, and the layout is extracted and reported as
after the other stages. The flow stops if a 1.1 cell has moved or changed
master.

Each released layout's base layers (the master, place and orientation of
every instance, fill and taps included) are written as a short digest beside
its views (``make base-digest``, ``eco-base-digest``,
``spares-base-digest``). The committed digests under ``views/`` are held
equal to the rebuilt ones by the sign-off, so a rebuilt 1.0, 1.1 or 1.2 that
differs from the released one fails, and a metal-only change is compared
with the base that was released.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change on the 1.2 base changes only metal and vias, and its sign-off keeps
``base_layers`` frozen. The dont_touch setting is cleared on the spares that
it uses. A used spare flop hangs on the leaf of the clock tree that clocks
the flops launching its D input. It is spliced into a chain of its own clock
domain, between two flops of that leaf, so its shift path stays inside one
leaf, and since ``SDFHx1`` has only QN, the chain's output is inverted once
more after the splice. The integration notes and the scan-shift check follow
the new polarity. Hold on the new paths is met with the group's two hold
buffers, because no new cell can be added. The 1.2 stage reports the FF hold
slack of the paths next to each group (``reports/spare_changes.txt``).

The setup slack that such a change may use in each decision stage is the
stage's worst slack at SS on the 1.1 layout (the stage table of the ECO
database, ``make eco-stage-table``), less 10 ps for the rerouted neighbours
and the difference between the layout tool's timing and the sign-off's. The
last three rows are the worst slack at SS of the registers of the control,
its sequence generator and the context on the routed 1.2 layout (``make
spares-unit-slack``). A spare LVT gate within 5 µm costs an estimated 12 to
15 ps at SS, with its wires, which is not measured here. Release 1.3 used
the control's row: its paths through the used spares have at least +106.5 ps
at SS in the stage's own timing (``reports/metal_changes.txt``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst slack on 1.1
     - May use
     - A change there
   * - t+10 records, best of each pair
     - 44.1 ps
     - 34 ps
     - two gates at most
   * - t+11 best subset per shift
     - 116.6 ps
     - 106 ps
     - in the stage
   * - t+12 hypothesis select, noise totals
     - 67.3 ps
     - 57 ps
     - in the stage
   * - t+13 winner, operand select
     - 20.9 ps
     - 10 ps
     - none left: a spare latency cycle
   * - t+14 slice products, reference field
     - 33.5 ps
     - 23 ps
     - one gate
   * - t+15 pair sums
     - 86.5 ps
     - 76 ps
     - in the stage
   * - t+16 product
     - 84.5 ps
     - 74 ps
     - in the stage
   * - t+17 compare
     - 89.9 ps
     - 79 ps
     - in the stage
   * - t+18 format and result register
     - 145.9 ps
     - 135 ps
     - in the stage
   * - control (``pmud_control``), on 1.2
     - 157.7 ps
     - 147 ps
     - in the unit
   * - sequence generator, on 1.2
     - 100.5 ps
     - 90 ps
     - in the unit
   * - context (``pmud_context``), on 1.2
     - 102.1 ps
     - 92 ps
     - in the unit

Release 1.3 is the first such change (`Bank selection at a start (release
1.3)`_). ``eco/metal_map.tsv`` lists every pin that it moves, and ``make
metal-eco`` applies the table to the routed 1.2 database. It uses the flop,
both inverters, both NAND2, both NOR2, the XOR2, the AOI22 and the OAI22 of
group g067, 3 µm from the swap logic, and one inverter of g073. The AOI22
and the OAI22 serve as NAND2 gates, with their other inputs on the group's
tie-low net. The flop ``spare_g067_flop0`` holds ``swap_before``. It hangs on
``clknet_leaf_375_clk``, the leaf of ``u_control.active_bank``, takes
``swap & ~rst`` from the 1.2 gate that already resets ``active_bank``, and
is spliced into the chain between ``u_control.valid_in_force`` and
``u_control.active_bank``, so that chain gains one inversion and one flop.
The stage then routes only the 23 nets that the table names, on M2 to M5,
with every other wire of 1.2 held, so V5 and the layers above it are those
of 1.2.

Where no slack is left, the change takes one of the two spare latency
cycles. Its new signal is registered in a spare flop of the group beside
t+13 and used a cycle later, in t+14 to t+16, where slack is left, and the
signals that it meets there are delayed by spare flops too. With two flops
a group, this serves a narrow change (a flag or a few bits). Delaying the
whole result word by a cycle, which would raise the latency from 18 to 19
cycles against the bound of 20, needs more flops than the groups near the
decision hold, and so needs new base layers.

Derivative: the compact outline (release 2.0)
---------------------------------------------

Release 2.0 is the function of release 1.3 laid out again on new base layers
in a smaller outline, for an SoC that carries two of these blocks. Every
target of ``pmud`` holds for it except the outline, which is the
derivative's own: 62% starting utilization instead of the 53% that the
requirements set for releases 1.0 to 1.3. Those releases keep their outline
and stay released. The source is the 1.3 copy (``make metal-source``),
resynthesized (``make metal-synth``), with no RTL change. The flow is that of
1.0 with the settings file ``flow/settings_compact.tcl`` and the build
folder ``build/pmud_compact``. 2.0 gets its own views, so integration places
it again. Its pins keep their names, sides and order.

Outline
~~~~~~~

The rule of the 1.0 outline at 62% gives (10,349 + 9,033) / 0.62 = 31,261
µm² of core, 1.3 times as tall as wide. On the site and row grid that is
2,872 sites by 747 rows, a core of 155.088 × 201.690 µm, and with the
2.16 µm margin a die of 159.408 × 206.010 µm (32,840 µm², 14.2% less than
1.0). The outline comes from the frozen 1.0 netlist and does not follow the
resynthesized one, whose 10,478 µm² of cells give 62.6%.

Floorplan
~~~~~~~~~

Across the core the capture column (10 µm), the buffer block (2 × 33.25 µm
and the 10 µm channel), the UE-table column (16.72 µm) and the halos take
about 111 µm of 155.1 µm. The 1.0 arrangement, with the tables 20 µm in from
the east edge and a strip east of them for the result and host logic, leaves
that strip at a few percent density (4.2% on the routed 1.3 layout) while
the bands around the block fill up. So the UE tables stand flush with the
east edge, and with the north and south edges, since the 14 µm rule would
leave them less than 2 µm apart otherwise. The result flops and the AHB
slave stand in the 33.6 µm gap between them, in the region ``host_strip``.
The east strip and two halos go to the logic, and the capture column's ends
beyond the west pin span take logic as in 1.0.

.. list-table::
   :header-rows: 1

   * - Item
     - Place (die coordinates, µm; the core starts at 2.16)
   * - capture column
     - x 2.16 to 12.16, the flops in the west pin span (34.3 to 171.7)
   * - despreader band
     - x 12.16 to 31.10 beside the block, 18.9 µm
   * - buffer block
     - x 33.102 to 109.602, y 55.200 to 150.816; west column MY (pins
       east), east column R0; 10 µm channel, rows 2.016 µm apart
   * - gap before the UE tables
     - x 111.60 to 138.51, 26.9 µm
   * - UE tables
     - x 140.508 to 157.228 (0.020 µm short of the core edge, one site),
       y 2.160 to 86.160 and 119.808 to 203.808, R0, pins west
   * - host region
     - x 140.508 to 157.248, y 88.16 to 117.81, between the tables
   * - bands north and south of the block
     - 51.0 µm each, over the width from the capture column to the tables

The widths follow from the units' cell areas. The despreader's 1,003 µm²
and its share of buffers fill the 18.9 µm band beside the block at about
70%, and the placer puts the lane and the context in the south band, the
combiner and the decision in the north band and the control, the CDC and the
late decision stages in the gap before the tables. Each region is held to
about 70%. The placement density is 0.62 and the placer spreads every region
that it can reach to within a point of 63% at global placement, which leaves
room for the clock tree, the repair and the spares. The routed layout with
spares reaches 67 to 70% in the bands and the gap, 63.6% over all rows beside
the macros (51.4% in 1.3):

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (µm²)
     - Global placement
     - Routed, with spares
   * - capture column
     - 2,017
     - 28.7%
     - 34.6%
   * - despreader band
     - 1,882
     - 61.3%
     - 70.1%
   * - north band
     - 6,445
     - 63.1%
     - 67.2%
   * - south band
     - 6,445
     - 63.1%
     - 68.2%
   * - gap before the UE tables
     - 2,675
     - 61.6%
     - 68.2%
   * - host region
     - 552
     - 26.2%
     - 29.4%

The wires between the bands do not set the widths. On the placed layout only
35 nets join the north and south bands directly (62 in 1.0), and 541 nets
cross the block's west edge within its rows (408 in 1.0). That is 5.4 a
micron, against about 13 a micron on M6 alone after its straps, which is
where they pass over the west column of buffer macros.

``scripts/region_density.py`` measures these from the DEF, and ``make
compact-trial`` records them with a global-route trial of the placed
arrangement, straps in, before the clock tree (run r32). That trial ended
with no overflow on any layer.

Pins
~~~~

The west pins are those of 1.0, spread over the middle two thirds of the
west edge on M4 and M6. The east and south pins keep the order of the 1.0
views (``views/pmud.lef``). The 161 east pins spread over the middle half of
the east edge (51.8 to 154.2 µm). The 47 in the gap between the tables
alternate on M4 and M6, and the 114 in front of a table or its halo are on
M6, which passes over the tables, since the tables block M1 to M4. The 57
scan pins take their 1.0 places scaled to the part of the south edge west of
the UE tables, each on its 1.0 layer (M5 or M7).

Power grid
~~~~~~~~~~

The grid keeps the structure and pitches of 1.0: M5 and M6 straps at
5.4 µm, M7 at 10.8 µm, and the M8 and M9 mesh at 21.6 µm, the M9 straps being
the supply pins, so the strap density over the macros is that of 1.0. The
straps take 6.1% of the M5 tracks, 14.2% of M6 and 12.0% of M7 in every band.
The macros keep their power on the same area, so the logic's share rises by
about a quarter per area of rows, not by the core's 17%. We derived the drop
region by region from the router's static analysis of the placed layout,
scaled by the same analysis of 1.0 to its sign-off figure (run r32). The
worst point is on VSS in the south band, at an estimated 1.76% against the
2% limit (1.49% in 1.0), where the compact die loses the top row of VSS
bumps. With every region under 2% on both rails, denser M5 and M6 straps
would only take tracks from the busiest bands. The feed points follow the
1.0 rule on the compact die (``scripts/feed_points.py``): 100 on VDD and 80
on VSS.

That estimate was of the whole workload's mean. Over a burst at the rated
throughput the 2.0 grid gave 2.26% on VDD and 2.88% on VSS on the 2.2
layout (run r51). Release 2.2 therefore adds to the grid, without moving the
M9 straps or the pitches of the pairs (``flow/grid_compact_ports.tcl``): two
more VSS straps on M8 in each 21.6 µm mesh pitch, 1.6 µm wide, at 9.0 and
16.0 µm, which carry the south rows' VSS current east and west to the VSS M9
straps, and one more strap of each net on M5 between the M5 pairs, at 2.7 and
3.0 µm, which halve the rails' run to a strap of their net. M8 carries no
signal, and the M5 straps take 4.4% more of the M5 tracks.

Clock tree, scan and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock keeps one trunk from the west edge, the macros' clock pins on the
register tree, and the 40 ps bar on the port registers around the mean
arrival. Scan is stitched by location on the new placement with the 28 chains
that 1.0 froze: 26 on ``clk`` of 556 or 557 flops and 2 on ``hclk`` of 169.

The spares follow the 1.2 rules: every site within 15 µm of a group and
dedicated groups beside the decision's late stages, the capture edge and the
result flops. They are placed by the 1.2 stage (``flow/spares.tcl``) on the
routed compact layout, after the ECO stage, so that they take the sites that
closure left free and no repair moves or resizes them, and they route only
their tie nets. On the smaller rows that gives 77 groups of 16 cells (1,232
cells, 147.1 µm²) against 102 on 1.2. ``doc/compact_spare_map.rst`` and its
picture give their places.

.. image:: pmud_compact_units.png

The picture (``make compact-unit-image``) is the routed 2.0 layout with each
unit in its own colour, in the colours of the 1.0 picture.

Release 3.0 at the required outline
-----------------------------------

Release 3.0 is laid out anew from the gated netlist with the outline, macro
places, grid and pins of 1.0 (``flow/settings_power.tcl``). The west pins
follow ``flow/pins_west.tcl`` as in 1.0, and the east and south pins take
the shapes of the 1.3 abstract to the database unit
(``flow/pins_released.tcl``). Placement also repairs setup, because the
resynthesized decision select came out deeper than 1.0's. The grid adds two
VSS straps on M8 in each mesh pitch, at 9.0 and 16.0 µm and 1.6 µm wide, to
the grid of 1.0: the first VSS bumps lie 35.2 µm from the south edge, and
over a burst at the rated throughput the 1.0 grid gave 2.45% on VSS there
(run r51). M8 carries no signal, and the M9 straps and pins stay those of 1.0.

The clock tree (``flow/cts_gated.tcl``) keeps one trunk from the west edge
and the 40 ps bar on the port registers. Each bank gate is placed at the
centroid of its registers' clock pins before the tree is built, and the tree
builder balances the branches behind the gates against the rest. Each SRAM
gate takes the place of 1.0's macro buffer: its clock pin joins the input net
of the nearest leaf buffer, and a buffer of that leaf's type beside the
macro drives the 25 fF clock pin, which a gate alone drove with 70 ps of
slew at SS. Each gate is then sized like a clock buffer, to the smallest LVT
``ICGx*`` that keeps its output slew within the 20 ps leaf aim.

After the ECO a downsizing stage (``flow/downsize.tcl``) gives logic cells
with 60 ps of setup slack at their output the next smaller drive of their
family and threshold, and puts back every resized cell on or beside a path
that comes within 5 ps of the floors (setup 15 ps at SS, hold 10 ps at FF)
or a net over 85% of the 320 ps slew limit. A layout that is already under
a floor keeps every cell. Spares follow the 1.2 rules on the downsized
layout, and scan is stitched by location with the 28 chains that 1.0 froze.

