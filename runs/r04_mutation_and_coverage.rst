r04: coverage and mutation check on the bench
=============================================

``signoff run signoff/pmud.toml --only lock,design,bench,coverage,mutants``
on the RTL of r03 with the eleven bench runs: every check passed (coverage
3 of 3, mutants 2 of 2, 508 s for the mutants on 6 cores).

The first draw, before the new cases, caught 25 of 30 mutants over all
modules where 26 are needed. Two survivors were answered with better tests:

* a masked hypothesis no longer beaten automatically in the decision's
  maximum: the ``noise`` case now has UEs whose masked shift carries more
  energy than all their own candidates;
* an error of 64 in one bin before rounding: the new ``boundary`` case sets
  the noise floor to the chosen UE's exact winning energy, or one less, and
  puts bins on the rounding boundary in every bin position.

An idle write of ``res_data`` survived in the control group; the bench now
checks that ``res_data`` holds while ``res_valid`` is low (interface,
Ports).

Survivors of the last draw, listed as weaknesses of the bench:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run sees it
   * - ``pmud_control``: the table-command constant in ``cmd_ready``
     - only acts when a table write meets a context read of the same macro,
       which needs a walk still running in the old bank after a swap
   * - ``pmud_sram_64x256``: write enable of one macro stuck at 1
     - the stray writes fall on words that are read first and rewritten
       before they are read again
   * - ``pmud_clock_gate``: lane gate enable stuck at 1
     - a free-running lane clock changes no output
   * - ``pmud_cdc``: status acknowledge ignored before a new status copy
     - needs two status changes within one handshake (about 10 ns); the
       cases change status far more slowly
