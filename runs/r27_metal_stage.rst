r27: the metal-only stage of release 1.3
========================================

The edit is written by hand in ``eco/metal_map.tsv``: 43 pin moves, each
with the net that the pin is on in 1.2, so that a table made on another
netlist stops the stage. It uses 11 spares, 10 gates and one flop:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
   * - ``spare_g067_flop0``
     - ``swap_before``, on ``clknet_leaf_375_clk``, spliced between
       ``u_control.valid_in_force`` and ``u_control.active_bank``
   * - ``spare_g067_nor0``
     - ``swap & ~rst``, from the 1.2 gate ``u_control._0873_`` (``~swap |
       rst``) that already resets ``active_bank``
   * - ``spare_g067_inv0``, ``spare_g067_nand0``
     - ``~(prb_start & ~swap_before)`` into input C of the 1.2 swap gate
       ``_10107_``, whose output becomes the new ``~swap``
   * - ``spare_g067_xor0``, ``spare_g067_nor1``, ``spare_g067_nand1``
     - ``~stale_start``
   * - ``spare_g067_inv1``, ``spare_g067_aoi0``
     - ``~start_bank_valid`` into the four ``job_bank_valid`` loads of the
       context
   * - ``spare_g067_oai0``, ``spare_g073_inv0``
     - ``~(frame_error | stale_start)`` into the set term of
       ``frame_error_seen``

Group g067 stands 3 µm from the swap logic, nearer than the groups in the
gap between the UE tables that the plan named (g073, g074, g078, g079, 18
to 32 µm away). It has two inverters, and the third comes from g073. The
plan's one flop and two to four gates grew to ten gates: the reset gate on
D, the marking of the stale start for the context and for ``frame_error``,
and the inverters that the spare polarities need.

Equivalence before layout
-------------------------

``make metal-netlist-equiv`` proves the edited 1.2 netlist equal to the
resynthesized 1.3 netlist (the equivalence script's ``--golden``), in about
three minutes on four threads::

   Verdict: EQUIVALENT (exit 0) ... registers free (not paired one to one),
   assuming inputs held at constants: scan_en=0

The unedited 1.2 netlist against the same 1.3 netlist was not proved
(``INCONCLUSIVE (exit 2)``: 117 points rest on registers without a partner),
which the script counts as a failure.

Stage
-----

``make metal-eco`` (``flow/metal_edit.tcl``, ``scripts/metal_route.py``,
``flow/metal_route.tcl``, ``flow/metal_final.tcl``) on the routed 1.2
database, THREADS=8:

* ``metal-edit`` moves the pins, clears dont_touch on the used spares and the
  nets they touch, removes the wires of the 23 changed nets, checks that no
  1.2 cell moved or changed master, and writes a DEF (7 s).
* ``metal-hold`` makes every other routed net of that DEF a special net whose
  shapes are its old wires (97,312 nets, 60 s).
* ``metal-route`` routes the 23 nets around them on M2 to M5 (202 µm of wire,
  325 vias, 0 router violations, 23 s).
* ``metal-splice`` copies the 23 routes into the edited DEF, and
  ``metal-final`` reads it back, extracts and reports (21 s).
* ``metal-layers`` lists the changed nets per layer and compares the base
  digests of 1.2 and 1.3, which are equal.

.. code-block:: text

   M2 23 nets   M3 23 nets   M4 14 nets   M5 5 nets
   via VIA12 22 nets   via VIA23 23 nets   via VIA34 14 nets   via VIA45 5 nets
   metal_route: 23 nets rerouted on 8 layers and via kinds

Timing in the stage's own session (layout constraints, scan enable free so
that the splice's shift path is timed), unchanged overall from 1.2:

.. code-block:: text

   setup at SS: +20.57 ps
   hold at FF: +14.21 ps
   spare_g067_flop0/QN        +163.91 ps    +19.54 ps
   spare_g067_flop0/SI        +691.60 ps    +18.77 ps
   spare_g067_nand0/Y         +106.51 ps    +72.14 ps
   spare_g067_xor0/Y          +354.60 ps    +81.22 ps

Every path through a used spare has at least +106.5 ps of setup at SS and
+18.8 ps of hold at FF (the splice), so no hold buffer of the groups was
needed. The sign-off of the layout is run r28.

Masks
-----

``make compare-masks`` (``scripts/compare_masks.py``) compares the
flattened GDS of 1.2 and 1.3 layer by layer, in 20 µm tiles on four threads
(197 s):

.. code-block:: text

   20/0     M2        metal/via           108       0.49171
   21/0     V1        metal/via            77       0.02495
   25/0     V2        metal/via           176       0.05702
   30/0     M3        metal/via            99       1.73997
   35/0     V3        metal/via            69       0.02981
   40/0     M4        metal/via            40       1.53734
   45/0     V4        metal/via            14       0.00806
   50/0     M5        metal/via             7       0.58142
   45 layers compared, 15 base and 30 metal or via; 0 base and 8 metal or via layers differ
   PASS  every base layer is the same, so the change is in metal and via layers only

So eight masks change, V1 to M5, and M1, V5 to M9 and every base layer are
those of 1.2. The comparison failed once on a copy of the 1.2 GDS with one
cell instance moved (``tests/faults/gds_cell_moved.py``).
