r53: release 3.0 with the mends and its grid addition, signed off on the working build
======================================================================================

The 3.0 copy now carries the mends of run r50 (``eco/pmud_power_ports.patch``
after the gating patch), and the 3.0 grid the two VSS straps on M8 of run
r51. ``make power-spares`` laid it out anew, all at 8 threads, and ``make
power-update-views`` wrote ``views/power/``. The LEF came out equal to the
one of run r48, so the abstract that the SoC places is unchanged, and
``make compare-lef-power`` and ``make compare-macros-power`` pass.

Layout
------

The flow's own timing after the spares: setup +10.0 ps at SS and hold
+15.4 ps at FF, so the downsizing stage, whose setup floor is 15 ps, resized
no cell. The worst setup paths are still the ``bs_data`` inputs into the
capture column (run r47): the register that the input budget counts from
sits behind a context gate, and on the final tree its late arrival at SS is
30 ps after the capture flops' early arrival. 95,358 cells are placed, 1,632
of them spares in 102 groups, 13,120 of them hold buffers; r48's layout had
91,519. The chains are 22 of 556 and 4 of 557 flops (chains 6, 12, 19 and 25
inverted) on ``clk`` and 2 of 170 on ``hclk``.

Sign-off
--------

``signoff run signoff/pmud_power.toml --record -j 12`` on the working build
ended in **SIGNOFF FAIL** with 29 checks passed and one failed: the fault
``power_gate_stuck`` found its clean command failing. The sign-off copies the
project for a fault without built files over 1 MB, and the grown ``commit``
case's ``beats.hex`` (1.4 MB) was missing from the copy, so the gating check's
``commit`` run had no input. The fault's ``needs`` now names that file, and
``signoff run signoff/pmud_power.toml --only faults`` then passed 5 of 5. The
record wrote its 15 figures in the failing run; the release run r54 compares
against them.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 (this run)
     - 3.0 in run r48
   * - setup at SS, hold at FF
     - +5.8 ps, +14.7 ps
     - +3.4 ps, +13.1 ps
   * - power, sign-off window
     - 58.95 mW over the second slot's burst, against the goal of 60.5 mW
     - 37.50 mW over the whole run
   * - static drop
     - 1.65% (11.5 mV) over the burst
     - 1.11% over the whole run
   * - power by kind (clock, sequential, combinational, macro)
     - 8.1, 14.4, 13.6, 22.9 mW over the burst
     - 5.5, 8.2, 5.3, 18.6 mW over the run
   * - placed cells, wire
     - 95,358, 621,269 µm
     - 91,519, 632,119 µm
   * - mutants (all, control), lines, branches
     - 93.3%, 95.0%, 99.5%, 99.1%
     - 93.3%, 95%
   * - DRC sample
     - 83 of 414 windows, 0 beyond the stock rules
     - the same

The power goal is now judged over the burst, which asks more than the whole
run that it was set on. ``make power-breakdown`` on this layout, with the
layout's own extraction, gives 37.89 mW over the whole run, 59.37 mW over the
three bursts and 24.00 mW over the gaps (it stops at its bank table, whose
patterns follow the 1.3 register names, as in run r48). The control survivor
is ``set_load[1]`` stuck at 1 in the owner bank's condition, the survivor of
run r48.

Own checks
----------

``make power-own-checks`` passed after two corrections: the floorplan check
now follows a scan chain through a clock inverter (``CKINVDC*``), which the
repair put into two chains, where it had reported those chains broken while
the scan shift simulation passed through them; and the gating plan was made
again from the 2.2 copy (run r50), whose ``commit`` and ``hreset`` runs are
longer. With the new plan every one of the 90 gates pulses in exactly its
planned cycles in the six cases.

Hand-off
--------

``make harness HARNESS_VIEWS=views/power BLOCK=build/pmud_power`` and ``make
views-top`` with the same variables: every pin timed in both, every margin
met, and no port group better in the views than flat by over 5 ps. The views
give up to 9.6 ps less setup margin (``res_*`` at SS) and 7.0 ps less hold
margin (``bs_ready`` at SS) than the flat timing; the ``bs_*`` inputs have
+6.2 ps of setup at SS flat. The pictures, spare map, stage table and cloned
registers under ``doc/`` were made again from this layout.
