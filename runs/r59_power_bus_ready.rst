r59: release 3.0 laid out again with the AHB completion on the bus's HREADY, signed off on the working build
============================================================================================================

The 3.0 copy of run r57 (the gating patch and then
``eco/pmud_power_ports.patch`` at commit e6cc5ae) was laid out anew by the
3.0 targets and settings of run r53: ``make power-views power-base-digest
power-spare-map`` at 8 threads, in about four minutes. ``make
power-update-views`` wrote ``views/power/``: the LEF is unchanged, so the
abstract that the SoC places is that of 1.3.1 as before; the Liberty views
and the base digest are new. ``make power-gate-plan`` wrote
``doc/clock_gates.tsv`` again on the 2.2 copy (run r57). The pictures and
the spare map under ``doc/`` were drawn again.

Layout
------

The flow's own timing after the spares: setup +13.4 ps at SS and hold
+15.4 ps at FF, so the downsizing stage, whose setup floor is 15 ps, again
resized no cell. The worst setup paths are still the ``bs_data`` inputs into
the capture column (run r47). 93,397 cells are placed (r53: 95,358), 1,696
of them spares in 106 groups of 16 (r53: 1,632 in 102), with
641,320 µm of wire (r53: 621,269 µm); synthesis gave 73,350 cells (r53:
73,219). ``make reset-ready-delay``: 515 ps from ``hresetn`` at the pin to
``ahb_hreadyout`` at SS (r53's layout: 0.51 ns, run r50).

Sign-off
--------

``signoff run signoff/pmud_power.toml -D power=build/pmud_power -D
layout=build/pmud_power --record -j 12`` on the working build at commit
61e7c00: **SIGNOFF PASS**, 30 checks passed, and frozen, antenna, levels and
record not applicable (the record wrote 15 figures to
``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 (this run)
     - 3.0 of run r53
   * - setup at SS, hold at FF
     - +13.5 ps (``bs_data[297]`` into the capture register), +12.3 ps
     - +5.8 ps, +14.7 ps
   * - power over the second slot's burst, against the goal of 60.5 mW
     - 58.79 mW
     - 58.95 mW
   * - static drop over the burst
     - 1.88% (13.2 mV) on VDD, 1.68% (11.8 mV) on VSS
     - 1.65% (11.5 mV)
   * - power by kind (clock, sequential, combinational, macro)
     - 7.9, 14.6, 13.4, 22.9 mW over the burst
     - 8.1, 14.4, 13.6, 22.9 mW
   * - mutants (all, control), lines, branches
     - 100% (93.3% by the design's own bench), 95.0% (19 of 20), 99.5%,
       99.1%
     - 93.3%, 95%, 99.5%, 99.1%
   * - faults of the level
     - 5 of 5 caught
     - 5 of 5 (after the ``needs`` correction)
   * - DRC sample
     - 83 of 414 windows, 0 beyond the stock rules
     - the same

The control survivor is ``set_load[1]`` stuck at 1 in the owner bank's
condition, the survivor of runs r48 and r53. The drop on VDD rose from the
r53 layout's figure to 1.88%, at a hold buffer at (69.96, 87.75) µm, and is
under the 2% limit; the grid is that of r53.

``make power-breakdown`` on this layout (``BREAKDOWN_LAYOUT=build/pmud_power
BREAKDOWN_SIGNOFF=build/signoff/pmud-power BREAKDOWN_COPY=build/pmud_power/src``),
with the layout's own extraction, gives 37.91 mW over the whole run, 59.22 mW
over the three bursts and 24.12 mW over the gaps, and 58.79 mW in the sign-off's
window with the sign-off's parasitics. Its report step then ends in FAIL,
since it holds the whole run to the sign-off's total, which is now the
burst's (37.91 against 58.79 mW); the step predates the windowed sign-off
and was not changed.

Own checks
----------

``make power-own-checks`` passed: scan shift (28 chains), reset, targets
(SLVT 4.7%, 4,404 of 93,397 cells), floorplan, spares, pins, macros, gating
and the bound assertions (12 runs, smallest record margin 8 cycles). The
gating check counted every one of the 90 gates equal to its plan in each
case.

Views in a top
--------------

``make harness HARNESS_VIEWS=views/power BLOCK=build/pmud_power THREADS=4``
and ``make views-top`` with the same variables passed on the views of this
run: every pin timed in both, every margin met, no group better in the views
than flat by over 5 ps (at most 2.7 ps, the ``bs_*`` hold at SS in the top).
The views give up to 12.5 ps less setup (``ahb_*`` outputs at SS) and 9.2 ps
less hold (``res_*`` at SS) than the flat timing.
