r05: synthesis held to the stage budget
=======================================

Synthesis aimed at the sign-off clock and left stages of 900 ps and more of
logic (``u_context.taken`` to ``rec_noise_mask``, the accumulators' carry
chains), so placement started 232 ps short on that netlist. Synthesis now
adds 150 ps of setup uncertainty on ``clk`` (175 ps in all) and gives the
``clk`` port budgets the 150 ps back, since a port path is only a flop and a
buffer (design review R10). Same RTL, ``THREADS=8``:

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - synthesis cells
     - 73,560
     - 75,556 (+2.7%)
   * - synthesis cell area
     - 10,223 µm²
     - 10,471 µm² (+2.4%)
   * - placed WNS (SS)
     - −231.9 ps
     - −69.6 ps
   * - placed TNS
     - −89.6 ns
     - −1.2 ns

This run came before the stage splits of r03; with both, placement is within
the bar.
