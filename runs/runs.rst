====
Runs
====

One row for each run that decided something. Slacks are at the slow corner
(1.08 V, 125 C) with 5% derates; before the clock tree the clocks are ideal.
WNS and TNS are of the functional mode over all clocks unless a column says
otherwise. Area is the standard cell area without macros and pads.

.. list-table::
   :header-rows: 1

   * - run
     - commit of the inputs
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (mm2)
   * - r01 first synthesis, LANES = 4
     - 9d34ef4 RTL (package at 4)
     - synthesis
     - -0.60 (clk_sdram)
     - -1.38
     - not timed
     - n/a
     - n/a
     - 74,748
     - 1.27
   * - r02 first placement, LANES = 4
     - netlist of r01
     - global placement
     - -9.84 (scan links)
     - -82.41
     - not timed
     - 0.0985
     - not run
     - 74,748 + 763 buffers
     - 1.53
   * - r03 placement, LANES = 3
     - 479e98e
     - global placement
     - -2.67 (read capture), clk_core +1.26
     - -42.69
     - not timed
     - 0.0991
     - not run
     - 65,865 + repair
     - 1.35

Records: r01_first_synthesis.rst, r02_first_placement.rst,
r03_placement_lanes3.rst.
