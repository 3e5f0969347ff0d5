r28: recorded sign-off of release 1.3
=====================================

::

   signoff run signoff/pmud_metal.toml -D build=build/pmud -D eco=build/pmud_eco \
     -D spares=build/pmud_spares -D metal=build/pmud_metal -j 10 --record

On the build of runs r20 and r27:

.. code-block:: text

   PASS  frozen       18 of 18 items passed    note: clock_tree: frozen.except allows 1 changes
   PASS  mutants      2 of 2 items passed
   PASS  faults       4 of 4 items passed
   figures: bench_prb_cycles=128 bench_latency_cycles=18 setup_slack_ns=0.029541 hold_slack_ns=0.010969
   SIGNOFF PASS pmud-metal: 31 passed; not applicable: antenna, levels, record

Cells added, removed, moved and resized 0, nets rerouted 23 (the table's
count), power 67.296 mW. The run wrote the ``pmud-metal`` rows of
``runs/signoff.csv``. An earlier run without ``--record`` passed every check
but ``record``, which had no rows yet. ``make metal-own-checks`` passed on
the same build (scan shift with chain 21 at 570 flops, reset, targets, bound
assertions, floorplan with the used list, spare map, masks).

The mutants check left two control survivors: the sequence ``n_cs`` write
stuck at 1, which ``make prove-ncs-mutant-metal`` proves equivalent on the
1.3 control (r26), and ``rec_mode`` reset stuck at 0 in the context, not
studied here.

Harness
-------

``make harness`` and ``make views-top`` with ``HARNESS_VIEWS=views/metal
BLOCK=build/pmud_metal`` both pass. Flat timing of ``res_data[32]`` moved by
9.7 ps against 1.2 in setup and in hold (197.4 to 187.7 ps, 135.1 to
125.5 ps at SS), with the same wires and parasitics on its path. The cause is
the clock reconvergence credit against the port budget's reference register:
the register nearest the mean ``clk`` arrival changed from
``u_combine.acc[1][1][19]`` to ``u_context.rec_beams[1][2][7]`` (arrival
251.53 and 251.45 ps), since the leaf of the change gained a sink, and the
new one shares less of the tree with ``res_data[32]``'s flop (credit 19.09
against 9.52 ps). The 1.1 to 1.2 moves of r23 are of the same kind; that
was not traced register by register.

Not run: the release run of all four levels from an empty build.
