r15 Bound assertions: record timing and three mutants
=====================================================

Two gaps of the bench were closed without touching the RTL, the constraints
or the layout. The first is the timing of the context's records. The free
shifts are ranked a cycle before they are dealt, so the owners, noise masks
and noise counts of a PRB land later than first planned, and only the
schedule said that they still come before the combiner's first energy. The
second is three mutants that survived r13 with no test, because none of them
changes an output.

The new checks are in ``tb/pmud_checks.sv``, bound into the design with
``bind``. They share a small package (``tb/pmud_check_pkg.sv``) with the bench,
which arms them once both resets have been released and prints the record
margin at the end of a run:

.. list-table::
   :header-rows: 1

   * - Bound into
     - Check
   * - ``pmud_context``, ``pmud_combine``
     - A set's owners, noise masks, noise counts and UE records are written
       before the PRB's first energy and hold until the copy pulse. Each run
       prints ``record margin N cycles``.
   * - ``pmud_buffer``
     - No macro is written in a cycle in which the read schedule reads it.
   * - ``pmud_lane``
     - The lane clock does not pulse while the lane holds no valid vector.
   * - ``pmud_control``
     - A shadow table entry (``u`` or one ``n_cs``) changes only at a sequence
       write of its own symbol into that bank, or at reset.
   * - ``fakeram7_64x256``
     - No two buffer macros are written at the same edge.
   * - ``ICGx1_ASAP7_75t_R``
     - Every clock gate closes at least once after reset.

The last two exist because the mutants check runs the benches on a flat
netlist of the RTL. A ``bind`` to a module that is not instantiated does
nothing in the simulator, so the RTL-bound checks drop out there without an
error, while the macro and clock gate cells remain.

With the binds in the bench of ``design.json``, the sign-off's design check
failed (``bench/inside: 7 places where the bench reaches inside the
design``), so the main bench keeps only the package and the checks run as an
``[[extra_bench]]`` of ``signoff/pmud.toml``, the same top with the same twelve
runs. The sign-off counts an extra bench for coverage and mutants, but not at
a release, and never in the bench check or the gate simulation. ``make
check-assertions`` (``scripts/check_assertions.py``) builds and runs that
bench on the RTL by itself, with a behavioural model of the clock gate cell
(``tests/icg_cell.sv``), because the sign-off gives its benches a cell model
of its own. It is one of ``make own-checks``.

The coverage build first failed to compile (a fork's join variable split
into another C++ function) once the bench verdict had grown by a few lines.
The verdict now runs in a process of its own, and ``finish_run`` only
requests it.

Results
-------

The checks ran on commit f9e30cb, from the worktree's own build folder, and
the gate simulation read the release netlists (synthesized and final):

::

   signoff run signoff/pmud.toml --only lock,design,bench,coverage -v --out build/so_rtl
   signoff run signoff/pmud.toml --only mutants -v --out build/so_mutants
   signoff run signoff/pmud.toml -D build=/var/cache/pmud-rel/pmud --only gatesim -v --out build/so_gatesim
   make check-assertions

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 46 s
   PASS  coverage     3 of 3 items passed, 54 s
   PASS  mutants      2 of 2 items passed, 482 s
           pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
           pass control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
   PASS  gatesim      24 of 24 items passed, 471 s
   check-assertions: PASS  12 runs, smallest record margin 8 cycles (test=walk)

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r15
   * - mutants caught, all modules
     - 28 of 30
     - 30 of 30 (28 by the main bench alone)
   * - mutants caught, control
     - 18 of 20
     - 18 of 20
   * - line coverage
     - 99.32%
     - 99.32%
   * - branch coverage
     - 98.79%
     - 98.79%
   * - smallest record margin
     - not measured
     - 8 cycles (``walk``)

The record margin is 8 cycles in ``walk``, whose walks run up to the PRB's
last beat, and 110 cycles or more in the other eleven runs. The buffer mutant
fell to ``two buffer macros written`` and the lane gate mutant to ``1 clock
gates never closed``, both in the extra bench's ``ahb`` run. An earlier gate
simulation on commit fc8a795, with the binds still in the main bench, also
passed 24 of 24. In it the RTL-bound checks had no target and the macro
check ran on both netlists.

Faults
------

The fault ``deal_late`` (``tests/faults/deal_late.patch``) holds the deal
back ten cycles after the set freezes. With the patch applied in a copy of the
project, the ``walk`` run of the assertion bench fails:

.. code-block:: text

   %Error: pmud_check_pkg.sv:25: Assertion failed in pmud_check_pkg.fail:
   record of context set 1 landed at edge 12954, first energy at edge 12952

The entry cannot name ``fails = "bench"``, since the main bench holds no
bound assertion and passes on the patched RTL. Nor can it name the coverage
check, which reports the failing extra-bench run as an error. A faults-only
sign-off of a copy said ``no item of coverage went from pass to fail``. The
entry therefore runs ``make check-assertions`` and expects ``landed at
edge``, and the same faults-only run in a copy then passed (``pass
deal_late: the command exited with 2 and printed 'landed at edge'``).

Without the record check the same patched bench passes. Each of the three
mutants was also planted by hand in a copy of the RTL and failed the bench
through its own RTL-bound check: ``buffer macro 1 written while it is read``
in ``workload`` (with the macro check removed), ``lane clock pulsed with no
valid vector in the lane`` in all twelve runs, and ``shadow n_cs 0 of bank 0
changed with no write to it`` in ``workload``, ``commit``, ``hreset``,
``walk`` and ``status``. These hand-planted runs used local builds of the
bench from before the checks moved to the extra bench. The checks have not
changed since.

Survivors
---------

* ``pmud_control``, ``sequence_ncs_write`` stuck at 1 in the write of
  ``table_ncs_0``. It writes the running sequence byte into shadow entry 0 of
  bank 0 until the run writes the true value, before the bank can be
  selected, so no output changes. The check bound into ``pmud_control``
  catches it on the RTL, but the mutants check builds a flat netlist in which
  that module does not exist, and no cell sits on this path.
* ``pmud_context``, ``job_floor[e] <= '0`` stuck at 0 in the reset branch.
  The value is already zero, so the mutant is the same statement and is
  equivalent. The mutants check did not settle it by proof.
