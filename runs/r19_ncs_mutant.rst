r19: the sequence n_cs mutant
=============================

The mutants check leaves one survivor in the control draw that no bound check
of the main bench can reach: in ``pmud_control``, ``sequence_ncs_write``
stuck at 1 in the write of ``table_ncs_0`` (``rtl/pmud_control.sv:203``).
At a release only the main bench counts, so r17 read 18 of 20 in the control
draw with this mutant among the two survivors. We looked for a sequence that
the interface allows and under which the mutant changes an output. There is
none, and the design itself departs from the interface in the only traffic
that shows the mutant, so no bench test was added. The design, the bench and
the cases are unchanged.

What the mutant does
--------------------

With the write strobe stuck, entry ``k`` of bank 0's shift table is written
in every cycle in which a commit is received, bank 1 is active (so bank 0 is
the shadow) and the generator's symbol register reads ``k``. That register
is cleared by every start, cancel and load of the generator and then counts
0 to 13 only while the real strobes run, and it rests at 14 after the last
one. So the mutant writes the running sequence byte into entry 0 from the
commit until the real write of symbol 0, about 210 to 480 cycles later
depending on the slot, and then writes what the real design writes. The
table is read only into ``force_ncs``, and bank 0 is selected only once the
commit is armed, after the generator's last write, or at a swap.

The sequences that the interface allows fall into a few kinds. UE-table
writes, in any order and repeated, go to the UE banks and never touch the
shift tables. A second commit is refused while one is pending, and every commit
restarts the generator from symbol 0, so a commit that reuses bank 0
rewrites entry 0 before it can be armed. A withdraw, a fabric reset or a
compute reset ends a pending commit without a swap, and the next commit
starts over. A late commit keeps the old bank. In every case entry 0 holds the true
value again before bank 0 can be selected.

Proof
-----

``make prove-ncs-mutant`` (``scripts/prove_ncs_mutant.py``) turns that
argument into a proof. It builds a copy of ``pmud_control`` with the
mutant's table beside the real one and asserts that ``force_ncs`` is the
same with either table. Both tables take the same free value at each write,
so the proof holds for any sequence byte. The inputs are free (commands,
resets, ``prb_start``) from a reset in the first cycle, with one assumption:
no PRB start in two consecutive cycles. PDR proves it in about 10 s. Release 1.1's patch leaves ``pmud_control``
and ``pmud_sequence`` as they are, so the proof holds for both releases.

.. code-block:: text

   $ make prove-ncs-mutant
   prove-ncs-mutant: PASS  force_ncs equal with the mutant, from reset, any commands, no two PRB starts in consecutive cycles

   $ python3 scripts/prove_ncs_mutant.py --consecutive-starts --work build/pmud/ncs_proof_consecutive
   prove-ncs-mutant: FAIL  force_ncs differs at step 231 (any PRB starts); trace in .../ncs_proof_consecutive/run/engine_0

The assumptions leave runs to refute. With the mutant's write turned to the
active bank (``~active_bank``) in a scratch copy of the script, the proof
fails at step 4. No command assumption is needed, not even the fabric's
refusal of a second commit while one is pending. The assumption on starts
holds for all traffic the interface describes as normal, since a complete
PRB is 128 beats and only a beam-0 beat right after another beam-0 beat of
another PRB starts a PRB in the next cycle. Such a one-beat PRB is damaged, and the framer
defines what it does, so the failing run above is worth a look.

Consecutive starts
------------------

The trace of the failing proof shows how the banks move. ``force_bank`` is
the selected bank two cycles late, and a start swaps when it differs from the
active bank. When a commit is withdrawn (or ended by a fabric reset) while
it is armed, ``force_bank`` still names the shadow bank for two cycles. A
start in that window swaps the withdrawn bank in, and from then on a start
in each cycle swaps back and forth, because the active bank always differs
from the one selected two cycles before. A commit taken during such a run is
ended by the next swap at once, without its sequence table.

We saw the same at the ports, in a scratch copy of the bench with probes on
the control's swap and a case made with the model's ``Case`` class (not
committed). Slot 1 is active on bank 1, slot 2 is committed to bank 0 and
armed, ``WITHDRAW`` is written and one-beat PRBs (beam 0, PRBs 100 and 101
in turn) follow without a gap. With a wait of one clk cycle between the
``WITHDRAW`` write and the stream, one swap followed the withdraw. With two,
every one of the 40 starts swapped, and with three none did. After 40 and 39
one-beat PRBs the ``STATUS`` read was:

.. code-block:: text

   STATUS never reached 0001001a under mask 000701fb (last 0001002e)    40 starts
   STATUS never reached 0001001a under mask 000701fb (last 0001002c)    39 starts

The model expects bank 1 with slot 1, as the withdraw came first, and the
interface would also allow bank 0 with slot 2 (swap first). 40 starts leave
bank 1 active under slot 2's number, which neither order gives, and 39 leave
bank 0 active as if the swap had come first. A ``COMMIT`` of slot 3 written
about 100 clk cycles into a run of 601 such starts was taken and ended in the
next cycle, and the following PRB 20 on symbol 0 was decided with bank 0 under slot 3's
number. With the mutant planted by hand in a copy of the RTL, the same run
gave other words for that PRB:

.. code-block:: text

   RTL      0018510b80000000  0118511800000000   (subsets 1 and 3, shifts 7 and 0)
   mutant   0018510500000000  0118510000000000   (subsets 0 and 0, shifts 10 and 0)

So the mutant shows only after the design has swapped in a bank whose commit
had no ready sequence table, which the interface rules out ("PRB start while
the sequence table of a received commit is not ready" keeps the old bank,
and a withdrawn commit does not swap). A test of that run written from the
interface fails on the RTL as it stands. The bank alternation is a design
finding for the review table, and the RTL is not changed here.

Runs
----

On this branch, with the release 1.1 copy made by ``make eco-source``:

::

   signoff run signoff/pmud.toml --only design,bench --out /var/cache/pmud-wt-ncs/so-bench
   signoff run signoff/pmud_eco.toml --only design,bench --out /var/cache/pmud-wt-ncs/so-eco-bench \
     -D build=build/pmud -D eco=build/pmud_eco

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s        (pmud)
   PASS  bench        16 of 16 items passed, 32 s
   figures: bench_prb_cycles=128 bench_latency_cycles=18
   PASS  design       14 of 14 items passed, 8 s         (pmud-eco)
   PASS  bench        16 of 16 items passed, 29 s
   figures: bench_prb_cycles=128 bench_latency_cycles=18

The mutants check of both levels ran afterwards, one after the other. The
sign-off refuses ``--release`` together with ``--only``, so they ran without
it, and the figure that binds at a release is the note on the main bench
alone:

::

   signoff run signoff/pmud.toml --only mutants -v -j 8 --out /var/cache/pmud-wt-ncs/so-mutants
   signoff run signoff/pmud_eco.toml --only mutants -v -j 8 --out /var/cache/pmud-wt-ncs/so-eco-mutants \
     -D build=build/pmud -D eco=build/pmud_eco

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 400 s                                  (pmud)
           pass control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 112 (control): rtl/pmud_control.sv:203: u_control.sequence_ncs_write stuck at 1 ...
   PASS  mutants      2 of 2 items passed, 378 s                                  (pmud-eco)
           pass control: 95 % (at least 70), 19 of 20 caught (4 others proved equivalent)
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

In the copy's run the check's own proof settled the n_cs mutant as
equivalent (``112,control,equivalent`` in its ``mutants.csv``), while in the
1.0 run, on the same control RTL, it stayed undecided and survived. That
proof has about a minute, so its verdict on this mutant depends on the
machine's load, and a release run may read either figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (release)
     - r19
   * - mutants caught by the main bench, all modules
     - 28 of 30, both levels
     - 28 of 30, both levels
   * - mutants caught by the main bench, control
     - 18 of 20, both levels
     - 18 of 20 (1.0), 19 of 20 (1.1, n_cs mutant proved equivalent by the check)
   * - sequence n_cs mutant
     - survived, not settled by the check's own proof
     - survived at 1.0, proved at 1.1 by the check; proved equivalent at
       ``pmud_control``'s outputs by ``make prove-ncs-mutant`` unless two
       PRB starts are consecutive
   * - bench runs
     - 12 of 12, both levels
     - 12 of 12, both levels

Not run: gate simulation, since the RTL, the bench, the cases and
``eco/pmud_eco.patch`` are those of r17's commit 9e3ddd1. The proof covers
``pmud_control`` alone. That its inputs may be taken free rests on the fact
that the mutant touches only ``table_ncs_0`` and that ``force_ncs`` is the
table's only reader. The scratch runs of the consecutive-start traffic used
hand-made cases and a bench with probes into the design. They are not part
of the project and were not run on the netlists.
