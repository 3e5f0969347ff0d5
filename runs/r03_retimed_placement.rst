r03: stages split, placement within the bar
===========================================

After r02 the RTL took two of the four spare latency cycles (PMUD
specification, Schedule and latency):

* the despreader gained a third stage (I+Q and I−Q; shift and phase select;
  round and saturate), which moved the buffer write to W+4 and costs no
  latency, since the figure counts from the last read;
* the combiner registers the energies with one beam-match bit per
  accumulator ahead of the accumulate, so the accumulate and copy are at t+9;
* the decision latches every UE record one cycle after the copy, which
  removes the set multiplexer from the noise trees.

``make synth place THREADS=4`` on that RTL, SS, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - worst setup slack
     - −94.8 ps
     - −4.7 ps
   * - TNS
     - −8,202 ps
     - −7.6 ps (2 endpoints)
   * - registers
     - 13,313
     - 14,593
   * - cells
     - 72,642
     - 71,846
   * - first result word
     - t+16
     - t+18

Worst placed slack per unit: context −4.7 ps (``job_head`` to
``err_index``), combine +31.5 ps, decide +31.8 ps, lane +37.8 ps, despread
+55.7 ps, control and sequence above +124 ps. The bar for this stage was
−41 ps (5% of the period), so placed timing is within it.

One variant that registered the 1,152 masked energies in the combiner pulled
the lane's output flops toward the combiner and placed at −93 ps on the
lane's rotation stage; the hit-bit form keeps one load per energy bit. The
lane's rotation stage is the one to watch.

All eleven bench runs pass with latency_cycles 18 and prb_cycles 128.
