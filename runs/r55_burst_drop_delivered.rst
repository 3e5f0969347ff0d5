r55: static drop of the delivered 1.3.1 and 2.1 layouts over a burst
====================================================================

The release run r54 built the layouts of 1.3.1 (``build/pmud_metal``) and 2.1
(``build/pmud_compact_metal``) byte for byte as released. On that build the
sign-off's power and drop checks ran once each over the burst window of 2.2
and 3.0 (the workload's second slot, 15,760 to 19,640 ns), from copies of
``signoff/pmud_metal.toml`` and ``signoff/pmud_compact_metal.toml`` kept
outside the repository with ``from_ns`` and ``to_ns`` added and nothing else
changed: ``signoff run COPY --only power,ir``. This is a measurement, not a
sign-off; the two levels' configurations, which take the whole run's mean,
are unchanged.

.. list-table::
   :header-rows: 1

   * - Layout
     - Power over the burst
     - VDD drop
     - VSS drop
   * - 1.3.1
     - 84.1 mW
     - 12.5 mV, 1.79%
     - 19.3 mV, 2.76%, at a lane clock leaf buffer at (31.4, 10.8) µm
   * - 2.1
     - 83.1 mW
     - 16.6 mV, 2.38%, at (68.6, 123.9) µm
     - 19.8 mV, 2.82%, at a lane clock buffer at (28.1, 10.3) µm

Both exceed the 2% per rail, the VSS drop in the south rows as on the first
3.0 and 2.2 layouts of run r51, which lie 35 µm or more from the first VSS
bumps, and on 2.1 also VDD, in the middle of the die. The README and the
release notes list it as a known miss of 1.0.1 to 2.1; 1.0.1 to 1.2 share
1.3.1's grid and placement and 2.0 is 2.1's layout, and they were not
measured.
