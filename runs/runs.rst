Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 °C) in the flow's own timing unless a row says sign-off.
Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / area
   * - r01 first synthesis
     - synthesis
     - met (synthesis estimate)
     -
     -
     -
     -
     - 72,636 cells, 10,163 µm²
   * - r02 first placement
     - global placement, ideal clocks
     - −94.8
     - −8.2
     - −8.8
     - not routed
     -
     - 58% placed utilization, 20,836 µm² with macros
   * - r03 stages split
     - global placement, ideal clocks
     - −4.7
     - −0.008
     -
     - not routed
     -
     - 71,846 cells, 58% placed utilization
   * - r04 coverage and mutants
     - RTL checks
     - 
     -
     -
     -
     -
     - coverage and mutation bars met
