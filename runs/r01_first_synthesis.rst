r01: first synthesis and the lane count
=======================================

The whole RTL was synthesized at 813.8 ps at the slow corner with every
register kept and same-polarity flops (``make synth``). The cells per unit,
from ``build/pmud/synth/units.txt``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``u_combine``
     - 19,718
     - 2,884
   * - ``u_decide``
     - 16,087
     - 2,811
   * - ``u_lane``
     - 14,025
     - 2,662
   * - ``u_context``
     - 7,882
     - 2,650
   * - ``u_despread``
     - 6,799
     - 666
   * - top-level glue
     - 3,589
     - 0
   * - ``u_control``, ``u_cdc``, ``u_ahb``
     - 3,227
     - 1,095
   * - ``u_framer``, ``u_capture``, ``u_buffer``, ``u_uetable``, resets
     - 1,309
     - 545
   * - total
     - 72,636
     - 13,313

The design is 45% above the planned 50,000 placed cells before placement
buffers, at one lane, which is the smallest ``LANES`` allowed. Two lanes
would add a second lane (about 14,000 cells) and a third adder input on each
of the 48 accumulators, so ``LANES`` stays at 1, the value nearest the
estimate. Most of the excess is fixed by the function: 1,440 accumulator and
1,440 copy flops, 1,716 record flops in the two context sets, and an inverter
beside many flops because the kit's flops have only inverted outputs.
Nothing was cut or padded. The locked size bar (100,000 cells, 150,000 at
synthesis) is met.

The core follows from the cell area: (10,163 + 9,033) / 0.53 = 36,234 µm²,
166.9 µm by 217.1 µm at the 1.3 aspect ratio, against the first plan's
155 µm by 201.5 µm.

The accumulator flops (design review R5) are 48 × 30 = 1,440, plus the
1,440-bit copy register, as planned.
