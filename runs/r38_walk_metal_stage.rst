r38: the 2.1 metal-only stage on the routed 2.0 layout
======================================================

Release 2.1 wires the walk patch into the routed, spared 2.0 database with
spare cells, in metal and vias only, as would be done after tape-out
(specification, "Walk jobs at a start (release 2.1)"). The stage follows
1.3's on 1.2 with the compact settings.

The table
---------

``eco/compact_walk_map.tsv`` has 24 rows, uses 7 spares of 3 groups and adds
7 nets, 16 nets changed in all. The flops have only inverting outputs, so the
patch takes inverters, and ``frame_error`` shared its D net with
``prb_damaged`` in 2.0, so it gets a reset-qualified D of its own. That makes
seven gates where the RTL has four terms.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Function
     - Why this group
   * - ``spare_g055`` (112.1, 76.7)
     - ``nor0``, ``nor1``, ``aoi0``
     - ``walk_drop`` from ``prb_start`` and ``job_count[2]``; the new D of
       ``frame_error``, ``(damage | walk_drop) & ~rst``
     - ``prb_start`` 3 µm away, ``frame_error`` 2 µm, ``job_count[2]``
       10 µm; the next group is over 15 µm from the framer's registers
   * - ``spare_g043`` (73.4, 107.0)
     - ``nor0``, ``inv0``
     - ``~open_prb`` into ``accept``, ``damage`` and the hold of ``in_prb``
     - ``in_prb`` 4 µm away, its two loads 1.6 and 4 µm
   * - ``spare_g069`` (136.1, 77.5)
     - ``inv1``, ``nor1``
     - the set term of ``overflow_seen``, ``error_overflow | walk_drop``
     - about 10 µm from ``overflow_seen`` and ``error_overflow``

Every input is taken at an existing net, and no spare drives an existing net.
``walk_drop`` runs about 75 µm west to g043 and 23 µm east to g069.

The damage net ``u_framer._0421_`` runs on M6 and M7 in 2.0, and rerouting
it on M2 to M5 would have changed layers that the sign-off holds. The stage
therefore keeps the wiring of a changed net above M5, cuts its branch to the
pin it loses (``frame_error``'s D) back to the junction, and routes only the
new pin, the spare's input, about 7 µm to ``prb_damaged``'s D
(``scripts/metal_route.py hold --keep-above M5``). The extracted net joins
at that pin. The keep mode failed as it should on a base DEF with a kept
segment deleted and with ``--keep-above M3``. Run on the 1.3 data, the
changed scripts gave the same netlist, edit and spliced DEFs byte for byte.

Results
-------

On commit 5d74780's sources, with eight threads::

   metal_netlist: 24 pins moved, 7 spares used, 7 new nets, 16 nets changed
   netlist-equiv: EQUIVALENT (exit 0)   [the unedited 2.0 netlist: NOT-EQUIVALENT, exit 1]
   u_framer._0421_ keeps its wiring above M5, 4 pieces cut back from 1 lost pins,
     1 new pins routed to u_framer.prb_damaged$_SDFF_PP0_ D
   Number of violations = 0
   16 routes spliced
   setup at SS: +18.20 ps
   hold at FF: +15.09 ps
   16 nets rerouted on 8 layers and via kinds

The changed masks are M2 to M5 and V1 to V4 (16, 15, 10 and 5 nets on M2
to M5), and the base digest equals 2.0's. The flow's own worst slack is that
of 2.0's spare stage, on the same path. The stage took 1 min 49 s, with 8 s
for the netlist edit and 75 s for the equivalence check.

Each path through the patch, from the stage report:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``cap_prb`` to ``frame_error`` through ``_0421_``, g055 ``nor1`` and ``aoi0``
     - +143.4
     - +81.0
   * - ``prb_start`` through g055 ``nor0``, ``nor1``, ``aoi0`` to ``frame_error``
     - 
     - +89.4
   * - ``walk_drop`` through g043 to ``accept`` and ``count``
     - +267.8
     - +67.8
   * - ``in_prb`` to g043 ``nor0``
     - +398.7
     - +67.8
   * - reset to g055 ``aoi0``
     - +503.2
     - +70.3
   * - ``error_overflow`` through g069 to ``overflow_seen``
     - +547.3
     - +51.0
   * - ``walk_drop`` to g069 ``nor1``
     - +401.5
     - +100.8

``make compact-metal-own-checks`` passed: scan shift (28 chains), reset,
targets, floorplan, the spare map with 7 used spares of 3 groups off their
tie nets, the masks (0 base and 8 metal or via layers differ) and the bound
assertions on the 2.1 copy (smallest record margin 8 cycles, in
``walk_jobs``).

Weak points: ``walk_drop`` is driven by an x1 NOR2 over about 100 µm, with a
rise slew of 239 ps at SS against the 320 ps limit, and the keep mode has been
used on this one net only.
