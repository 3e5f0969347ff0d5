r21: faults of the ECO sign-off, and the own checks on a spared layout
======================================================================

Release 1.1's sign-off had no ``[[fault]]`` of its own, so its ``faults``
check reported "not applicable" (runs r16 and r17), and the field's bench
and the ECO's own checks had been seen failing only by hand (run r14). This
run gives ``signoff/pmud_eco.toml`` four faults and shows each one caught. It
then prepares the own checks for release 1.2, whose spare cell groups stand
on the 1.1 layout, and shows each new check failing on a damaged copy of a
spared build.

The 1.0 and 1.1 layouts were rebuilt in this run's build folder with ``make
eco-views THREADS=8`` (about eight minutes). The ECO's routed DEF and netlist
came out equal to those of run r17 (same SHA-256).

Faults of the ECO sign-off
--------------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Damage (script under ``tests/faults/``)
     - Caught by
   * - ``eco_operand_back``
     - the patched copy's ``pmud_decide.sv`` takes ``operand_of[0]`` again
       for a UE with every hypothesis masked (review E2)
     - bench
   * - ``eco_exponent_off``
     - the noise reference's exponent search gives ``b - 8`` in place of
       ``b - 9``
     - bench
   * - ``eco_group_unchained``
     - in ``6_final.v`` of the ECO, the 1.0 flop after group
       ``s5_reference`` goes back on the net ahead of the group's entry
       buffer, whose input is tied low
     - ``make check-scan-shift BUILD=build/pmud_eco``
   * - ``eco_result_off_strip``
     - in ``6_final.def`` of the ECO, ``u_decide.res_eco_167`` is dropped
       from the group ``host_strip``
     - ``make check-floorplan-eco``

The copy's sources are built files (``build/pmud_eco/src``, written by
``make eco-source``), so the two bench faults damage them there by relative
path rather than by a patch of the tracked sources.

The floorplan check judged the host strip by the cells' places only, and
passed the DEF of the last fault unchanged. A cell that is no member of its
region's group is free to leave the region in any later placement, so the
check gained a ``region groups`` row: every host strip cell and every
capture flop must be a member of a group whose region lies east of the UE
tables, or within the capture depth of the west edge. The 1.0 placed DEF and
the 1.1 routed DEF pass it (483 and 533 strip cells, 406 capture flops).
``make check-floorplan-eco`` runs the check on the ECO layout alone, and
``make eco-own-checks`` calls it.

``signoff run`` refuses ``--release`` together with ``--only`` ("a release
runs every check: drop --only"), so the two layout faults carry no
``release = true``, and the faults check ran as

::

   signoff run signoff/pmud_eco.toml --only faults --out /var/cache/pmud-wt-faults/so-eco-faults \
     -D build=build/pmud -D eco=build/pmud_eco -v

.. code-block:: text

   PASS  faults       4 of 4 items passed, 400 s
     pass eco_result_off_strip: the command exited with 2 and printed 'FAIL  region groups'
     pass eco_operand_back: caught by bench:run/test=workload,cases=cases: ... result word 25 is
          1c38d50583b90000 at edge 8068, expected 1c38d50582990000 (expect entry 25)
     pass eco_exponent_off: caught by bench:run/test=workload,cases=cases: ... result word 0 is
          013841128df40000 at edge 7298, expected 013841128be80000 (expect entry 0)
     pass eco_group_unchained: the command exited with 2 and printed '15 scan flops in no chain'

The failing lines of the two own checks were::

   FAIL  15 scan flops in no chain, such as \u_decide.s5_reference[0]$_SDFF_PP0_
   FAIL  region groups: 2 regions, 2 groups; 532 of 533 host strip cells and 406 of 406 capture
         flops in a group of their region, such as u_decide.res_eco_167 outside

The same run first passed each command on a clean copy (the scan shift of
28 chains of 169 to 569 flops, and every floorplan row).
``signoff validate signoff/pmud_eco.toml`` reads the file without error.

Own checks on a spared layout
-----------------------------

A spare flop is an ``SDFHx1_ASAP7_75t_L`` with D, SI, SE and CLK on its
group's tie-low net, in no chain. The scan shift check and the floorplan
check therefore take ``--spares MAP``: every flop of the map's ``flops``
list must be tied so and in no chain, and the scan flops in no chain must be
exactly the listed ones, as many as ``planned.flops``. Without the option
both checks judge as before. The new ``scripts/check_spare_map.py`` (``make
check-spare-map``) reads the spared DEF, the netlist, the platform and macro
LEFs and the map, and checks each group's 16 cells, the ties and open
outputs in both netlist and DEF, the places (site grid, macros and their
halos, placement blockages, region groups), the Manhattan distance of every
site to the nearest spare cell, the dedicated groups' distance to their
registers, and the totals. It takes 7 s on the spared DEF.

The checks ran on a copy of the spared build that the spare stage had
written (``spare_map.json`` of 102 groups, ``6_final.def`` and
``6_final.v``), copied into ``build/pmud_spares`` of this run's build folder.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make check-scan-shift`` (1.0), ``BUILD=build/pmud_eco`` (1.1)
     - PASS, 28 chains of 169 to 554 and of 169 to 569 flops, as in r17
   * - ``make check-floorplan-only``, ``make check-floorplan-eco``
     - all floorplan and scan targets met, ``region groups`` included
   * - ``check_scan_shift.py`` on the spared netlist, ``--spares``
     - PASS; "204 scan flops in no chain, 204 in the spare list (204
       planned), each tied low"
   * - the same without ``--spares``
     - FAIL; "204 scan flops in no chain, such as spare_g000_flop0"
   * - ``make check-floorplan-spares``
     - all met; "spare flops: 204 scan flops in no chain, 204 in the spare
       list (204 planned); each tied low"
   * - ``make check-spare-map``
     - every row passes; worst site 14.74 µm from a spare cell (the map
       states 14.742, bound 15), dedicated groups 0.95 µm at most

``make spares-own-checks`` runs all three on the spared layout and passed
("spares-own-checks: all passed").

Each check was then seen to fail on a damaged copy, through a trial
configuration (the ECO configuration with these faults in place of its
own, kept in the build folder and not committed), run as ``signoff run
build/pmud_spares_trial.toml --only faults``:

.. code-block:: text

   PASS  faults       4 of 4 items passed, 640 s
     pass spare_group_removed: the command exited with 2 and printed '0 of 16 cells in the DEF'
     pass spare_group_moved: the command exited with 2 and printed 'from the nearest register of capture, bound 5.0 um'
     pass spare_name_dropped: the command exited with 2 and printed 'not in the spare list'
     pass spare_flop_clocked: the command exited with 2 and printed 'not on a tie-low net'

.. list-table::
   :header-rows: 1

   * - Fault
     - Damage
     - Check and failing line
   * - ``spare_flop_clocked``
     - ``spare_g000_flop0`` CLK on ``clknet_leaf_6_hclk`` in netlist and DEF
     - scan shift with ``--spares``: "spare flop spare_g000_flop0: CLK on
       clknet_leaf_6_hclk, not on a tie-low net"
   * - ``spare_name_dropped``
     - ``spare_g101_flop1`` dropped from the map's flop list
     - floorplan with ``--spares``: "1 scan flops in no chain and not in
       the spare list, such as spare_g101_flop1; the spare list names 203
       flops, planned 204"
   * - ``spare_group_removed``
     - ``spare_g101`` deleted from DEF and netlist
     - spare map: "spare_g101: 0 of 16 cells in the DEF", totals 101 of
       102 groups, 42 sites beyond the 15 µm bound (worst 15.07 µm)
   * - ``spare_group_moved``
     - the capture group ``spare_g004`` moved 14.04 µm east in DEF and map
     - spare map: "spare_g004 is 13.46 um from the nearest register of
       capture, bound 5.0 um", and its cells outside the capture region

Notes and what was not checked
------------------------------

* The spare map states no bound for the dedicated groups. The check takes
  ``dedicated_bound_um`` from the map where it is given, else 5 µm, the
  rule of the spare map document, and measures as that document defines a
  group's centre (the mean of its cells' lower-left corners) to the nearest
  register's centre, so that it also reproduces the map's ``distance_um``.
* ``check-reset-x`` and ``check-targets`` were not made part of the spared
  layout's checks. ``check_targets.py`` passed on the spared netlist with
  the ECO's synthesized netlist (SLVT 5.6%, 15,015 flops LVT), run by hand.
* The spare checks ran on one spared build of the spare stage, copied
  before that stage was committed. They were not run on a spared layout
  from ``make`` in this worktree.
* Overlaps between spare cells and other cells are not checked here, and
  are left to the placement check of the sign-off.
