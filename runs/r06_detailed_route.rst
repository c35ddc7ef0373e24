==================================
r06: detailed route and finishing
==================================

With the global route of r05 at zero overflow, ``make route`` ran the whole
stage on the r04 tree: global route, repair on the global routes, antenna
repair, detailed route, fill cells and extraction. The stage took 50 s on
eight threads, of which detailed routing took 12 s. The router's violations
fell in each round and closed at the fifth::

    [INFO DRT-0199]   Number of violations = 832.
    [INFO DRT-0199]   Number of violations = 45.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

The global route found 188 antenna violations before repair and 11 after
the first round, which two diodes cured. check_antennas after detailed
routing found 0 net and 0 pin violations. Repair on the global routes
inserted 322 buffers and resized 70 cells, and left one setup end and 14
hold ends within the margin unrepaired (RSZ-0062, RSZ-0064).

Slack after routing, with parasitics extracted by the flow (IHP pattern
rules)::

    Routed slack slow clk_core: setup 0.34, hold 0.216 ns
    Routed slack slow clk_sdram: setup 0.499, hold 0.24 ns
    Routed slack slow clk_pixel: setup 4.552, hold 0.292 ns
    Routed slack slow clk_host: setup 2.31, hold 0.345 ns
    Routed slack slow clk_ring: setup 6.187, hold 0.407 ns
    Routed slack slow sdram_clk: setup 2.041, hold 1.884 ns
    Routed slack slow disp_clk: setup 0.545, hold 0.097 ns
    Routed slack fast clk_core: setup 4.081, hold 0.092 ns
    Routed slack fast clk_sdram: setup 2.04, hold 0.1 ns
    Routed slack fast clk_pixel: setup 6.958, hold 0.11 ns
    Routed slack fast clk_host: setup 3.026, hold 0.11 ns
    Routed slack fast clk_ring: setup 7.646, hold 0.138 ns
    Routed slack fast sdram_clk: setup 5.208, hold 0.395 ns
    Routed slack fast disp_clk: setup -1.37, hold 5.589 ns
    tns max -7.39
    tns min -0.12

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (r04)
     - global route
     - routed
   * - slow clk_core setup (ns)
     - 0.770
     - 0.770
     - 0.340
   * - slow clk_sdram setup (ns)
     - 1.496
     - 0.474
     - 0.499
   * - fast disp_clk setup (ns)
     - -1.504
     - -1.452
     - -1.370
   * - worst hold, both corners (ns)
     - 0.100
     - 0.102
     - 0.092
   * - router violations
     - n/a
     - n/a
     - 0
   * - standard cells / area (mm2)
     - 77,727 / 1.406
     - n/a
     - 78,089 / 1.409

The only setup miss is the fast-corner ``disp_clk`` output check of r04,
which routing moved from -1.50 to -1.37 ns. clk_core lost 0.43 ns and
clk_sdram 1.0 ns from the tree to the extracted routes, and both still meet.
The global-route column is after the repair on the global routes.
The report of max slew and capacitance lists only output pad pins
(``sdram_dq``, ``sdram_a``, ``disp_data`` and the other SDRAM pads) against
the pads' own Liberty limits under the board load.

``make gds`` then ran the finishing stage. Its checks all passed: placement,
both supply nets connected, 0 antenna violations, 0 wiring faults, and 0
markers from the router's check on the whole layout (final_drc.rpt is empty),
so the TopVia2 markers of the pad feeds are gone (see the pad feed fix in
flow/pdn.tcl, which leaves out any cut within the cut spacing of a via that
the grid builder placed; on the placed database of the committed scripts the
same check gave 65 cut shorts and 185 cut spacing markers on VDD and VSS).

Not checked here: sign-off (signoff has not been run on this layout), the
kit's KLayout DRC and LVS, and the hold TNS of -0.12 ns, which no per-clock
worst hold shows and which was not traced.
