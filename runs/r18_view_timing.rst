r18: hand-off timing views against flat timing
==============================================

The harness table of release 1.0.1 showed the views with more margin than
flat timing on the west inputs' hold (14.2 ps flat against 25.2 ps at FF)
and the results' setup (188.0 against 216.1 ps at SS). We rebuilt 1.0 and
1.1 from an empty build folder with ``make eco-views THREADS=8`` and ``make
views THREADS=8``. The routed DEF, database and SPEF of both came out equal
to those of r17, and the views equal to the committed ones.

Cause
-----

We first put the views in a top that holds only the block, under the
block's own port constraints: the budgets of ``constraints/pmud_func.sdc``
with the flat reference registers' arrival as numbers, the block's
``BUFx4_ASAP7_75t_R`` on every input and the clock ports, 5 fF on every
output and propagated clocks. That top, now ``make views-top``, is judged
against the same flat figures as the harness. On the views of r17
(``HARNESS_VIEWS`` set to a copy of commit 99eaecd's ``views/``) the inputs
agreed within 2 ps, and the outputs read better than flat timing, by up to
22.8 ps (``ahb_*`` setup at SS) and 13.0 ps (``res_*`` setup at SS):

::

   harness_compare: views optimistic: ahb_* outputs setup at SS: the views give 22.8 ps more than flat timing (808.5 against 785.6 ps)
   harness_compare: views optimistic: res_* outputs setup at SS: the views give 13.0 ps more than flat timing (201.0 against 188.0 ps)
   harness_compare: 7 problems

Writing the model in a scratch session of the views' Liberty step with all
derates set to 1.0 left the clock-to-output arcs and the clock insertion exactly as they
were, while the setup and hold checks moved. So the model writer keeps the
block's derates in the checks and drops them from the clock-to-output arcs.
The harness, which gives the block's instance no derate, then missed 5% of
each output's clock-to-output time. With the block's derates applied to the
instance in that top, every output read 5 to 17 ps worse than flat timing,
which is the flat timing's credit for the clock path that the launching
register shares with the reference register.

The harness had three causes of its own, found one change at a time. On
the old views, taking the reference registers behind the bare pin moved
``bs_*`` hold at SS from +19.3 to +7.4 ps and setup from −24.5 to −9.5 ps,
and AHB hold from +26.0 to +10.8 ps. With the new views, the input
transitions and the driver's delay then brought every input group within
1.7 ps and left AHB output setup at +5.4 ps, which the 5 fF load took to
−9.0 ps:

* The flat reference registers stand behind the clock port's driving cell,
  and the views behind the bare pin. Without the driver the same registers
  arrive 12.0 to 15.0 ps earlier on ``clk`` and 15.2 to 18.6 ps on ``hclk``
  at SS, more than the driver's 6 to 8 ps, because its slower edge also
  slows the first buffers of the tree.
* The harness flops reach the input pins through long wires, with
  transitions up to 129 ps (``bs_data[14]`` at SS) against the 44 ps of
  the block's driver, and the model's hold check falls with a slower
  transition (181.2 ps against about 200 ps on that pin). The flat margin
  also holds the driver's delay (15.1 ps on ``bs_data[14]``), which a
  margin at the pin leaves out.
* The harness output wires carry less than the 5 fF of the block's budget,
  which read ``ahb_*`` setup 5.4 ps better at SS.

Fix
---

``flow/views.tcl`` reads the design-wide derates from the constraints as
written in the session and scales the delay tables of every clock-to-output
arc, the early groups (with an ``sdf_cond``) by 0.95 and the late ones by
1.05. A top with the scaled views and no derate on the block gave the same
figure in every group, to 0.1 ps, as the old views with the derates on the
instance. ``make views-top`` on the new views passes for 1.0 and 1.1, with
inputs within 1.9 ps of flat timing and outputs 3.0 to 17.4 ps worse. The harness takes the reference registers' arrival behind the
pin from a second flat session without drivers, and moves each flop by the
early or late difference that fits its check. It gives each input pin the
flat driver's transition, counts the driver's delay into the input margins
and puts 5 fF on each output wire. ``make harness`` now fails where a group
reads more than 5 ps better in the views than in flat timing.

The views' header now names the target that wrote them, ``make views`` or
``make eco-views``. ``make update-views`` and ``make eco-update-views``
rewrote the committed Liberty files. The 1.0 LEF is unchanged, and the 1.1
LEF differs only in its header.

Before and after
----------------

Views minus flat, worst pin of each group in ps, release 1.0. Before is the
old harness on the old views, after is the new harness on the new views. A
positive figure means the views read better.

.. list-table::
   :header-rows: 1

   * - Group
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``bs_*`` inputs
     - SS
     - −24.5
     - −1.7
     - +19.3
     - +1.4
   * - ``bs_ready``
     - SS
     - +27.5
     - −18.6
     - −17.2
     - −16.0
   * - ``res_*`` outputs
     - SS
     - +28.1
     - −11.7
     - −15.4
     - −12.1
   * - ``ahb_*`` inputs
     - SS
     - −23.2
     - −0.3
     - +26.0
     - +0.3
   * - ``ahb_*`` outputs
     - SS
     - +53.0
     - −9.0
     - −20.7
     - −5.3
   * - ``bs_*`` inputs
     - FF
     - −10.5
     - −1.2
     - +11.0
     - +0.2
   * - ``bs_ready``
     - FF
     - +16.4
     - −6.6
     - −4.0
     - −4.7
   * - ``res_*`` outputs
     - FF
     - +8.2
     - −10.6
     - −5.3
     - −4.6
   * - ``ahb_*`` inputs
     - FF
     - −10.7
     - −0.2
     - +11.8
     - +0.2
   * - ``ahb_*`` outputs
     - FF
     - +19.9
     - −9.0
     - −11.0
     - −4.9

Release 1.1 gives the same within 4.4 ps, and its worst difference is
``bs_*`` hold at SS, +1.4 ps (``doc/integration.rst``, "Top-level
harness"). The resets read 248 ps better at SS and 147 ps at FF in both,
because the model's reset arcs hold the clock insertion that the block's
bound ignores. The harness shows them and does not judge them.

The failing check
-----------------

The new harness on the views as committed before this run, which lack the
derates on the clock-to-output arcs:

::

   make harness THREADS=8
   harness_compare: views optimistic: ahb_* outputs setup at SS: the views give 20.7 ps more than flat timing (806.3 against 785.6 ps)
   harness_compare: views optimistic: res_* outputs setup at SS: the views give 11.2 ps more than flat timing (199.1 against 188.0 ps)
   harness_compare: views optimistic: bs_ready hold at FF: the views give 6.4 ps more than flat timing (47.0 against 40.6 ps)
   harness_compare: 8 problems

The same target passed on the new views, and on the 1.1 views with ``make
harness THREADS=8 HARNESS_VIEWS=views/eco BLOCK=build/pmud_eco``:

::

   harness_compare: every pin timed in both, every harness margin met, and no group better in the views than flat by over 5 ps

Not run
-------

The whole sign-off was not run. Its ``rebuilt`` check alone (``signoff run
... --only rebuilt``) passed on both configurations, 3 of 3 items each, so
the committed views equal the built ones. The harness still reads the views with ideal clocks and in one placement, and
the sign-off's own port slacks (``timing/func`` tables of r17) were
compared by hand. They are within 1.6 ps of the harness's flat figures on
the input holds and the west inputs' setup, with ``bs_*`` hold at FF 1.6 ps
lower (12.6 ps, so the views read 1.8 ps above it). AHB input setup reads
7.0 ps better and the outputs 5 to 34 ps better at SS in the sign-off,
which picks another reference register.
