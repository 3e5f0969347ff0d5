r14: function checks on the release 1.1 copy
============================================

The release 1.1 sources are the 1.0 sources with ``eco/pmud_eco.patch``
applied by ``make eco-source`` (commit 06fd87c). On that copy we ran

::

   signoff run signoff/pmud_eco.toml --only design,bench,coverage,mutants -v -j 4 --out build/so_eco_fn

and every check passed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 48 s
   PASS  coverage     3 of 3 items passed, 52 s
   PASS  mutants      2 of 2 items passed, 551 s
           pass lines: 99.329 % (at least 90), 1185 of 1193 covered
           pass branches: 98.807 % (at least 90), 414 of 419 covered
           pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
           pass control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)
   figures: ... rtl_simulation_s=2.165 lines_percent=99.329 branches_percent=98.807
   mutants_percent=93.333 control_mutants_percent=90

The twelve runs are those of release 1.0, reading the copy's cases. The
``noise`` run grew from 2,816 to 6,656 beats and from 70 to 132 words, and
all twelve took 2.2 s of simulation. Nothing in the decision is left
uncovered. The lines and branches not reached are those of release 1.0
(the accumulator's saturation, a symbol above 13, two branches of the context
and one of the control).

The draw is the one of release 1.0, since it comes from each expression's
own text, and it took no mutant from the new lines. The four survivors are
release 1.0's, and none can be seen at the ports, so no test was added:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run sees it
   * - buffer RAM 1's write enable stuck at 1
     - it writes only the address being read, and that address is written
       again by a whole PRB before it is read
   * - the lane clock gate's enable stuck at 1
     - it opens only idle cycles, which the combiner ignores
   * - the sequence ``n_cs`` write stuck at 1
     - it lands only on shadow entries that the sequence run rewrites before
       the bank can be selected
   * - ``job_floor[e] <= '0`` stuck at 0 in the context's reset branch
     - it assigns the same value and changes nothing, but the proof did not
       finish

The new lines were therefore mutated by hand, each in its own copy of the
patched sources, and built and run as the sign-off's bench does (all twelve
runs):

.. list-table::
   :header-rows: 1

   * - Change in ``pmud_decide``
     - Failing runs
   * - field bit 14 stuck at 0 at ``s4_reference``
     - ``noise``
   * - field bit 0 stuck at 1 at ``s5_reference``
     - all twelve
   * - exponent search from bit 11 instead of bit 10
     - all but ``creset`` and ``boundary``
   * - masked UE's operand without the floor arm
     - ``workload``, ``context``, ``noise``
   * - masked UE's operand from subset 1
     - ``workload``, ``context``, ``commit``, ``noise``, ``creset``,
       ``frame``
   * - masked UE's operand as in release 1.0 (review E2)
     - ``noise`` (PRBs 21, 50, 51, 52 and 70) and ``workload``

Only the sweep of the ``noise`` case reaches exponent bit 4, which takes a
floor of :math:`2^{25}` or more.

On the main sources, with the testbench's new ``+cases`` option at its
default, ``signoff run signoff/pmud.toml --only design,bench -v --out
build/so_main`` passed 14 of 14 design items and 16 of 16 bench items.

Not covered: the patched copy has had no synthesis, gate simulation or
layout checks, and the bench cannot give a noise sum above :math:`2^{26}`,
so exponents 17 to 24 are checked in the model's tests alone.
