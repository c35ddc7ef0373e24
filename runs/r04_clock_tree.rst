=====================
r04: first clock tree
=====================

The clock tree stage (flow/cts.tcl) ran twice. The first run was on the
committed placement (e13f236, placement overflow 0.099) and took 221 s on
eight threads. The second ran on the placement of r05, whose RAM channel,
west channel blockages and keep-out margin changed the cells' positions, and
took 320 s with other jobs on the machine. The second run is the one that
the routing of r06 starts from, and its figures are given here.

The trees start at the clock mux and clock gate outputs. The three lane
clock gates were hung at 3.23 to 3.31 ns on the clk_core root tree against
2.85 to 3.30 ns at their own registers, the ten SRAM clock pins went onto
register leaves, and the two read capture leaves came out 3.29 and 3.30 ns
over the clk_sdram mean of 2.10 ns with five delay cells each. Hold repair on
the bidirectional ``sdram_dq`` pads placed 124 delay cells.

Slack after the tree and repair, with placement parasitics::

    Slack slow clk_core: setup 0.77, hold 0.238 ns
    Slack slow clk_sdram: setup 1.496, hold 0.239 ns
    Slack slow clk_pixel: setup 5.499, hold 0.294 ns
    Slack slow clk_host: setup 2.961, hold 0.343 ns
    Slack slow clk_ring: setup 6.853, hold 0.403 ns
    Slack slow sdram_clk: setup 2.23, hold 1.508 ns
    Slack slow disp_clk: setup 0.243, hold 0.795 ns
    Slack fast clk_core: setup 3.889, hold 0.1 ns
    Slack fast clk_sdram: setup 2.402, hold 0.101 ns
    Slack fast disp_clk: setup -1.504, hold 5.893 ns

.. list-table::
   :header-rows: 1

   * - figure
     - committed placement
     - placement of r05
   * - slow clk_core setup (ns)
     - 0.530
     - 0.770
   * - slow clk_sdram setup (ns)
     - 1.365
     - 1.496
   * - slow disp_clk setup (ns)
     - -0.063
     - 0.243
   * - fast disp_clk setup (ns)
     - -1.637
     - -1.504
   * - worst hold, both corners (ns)
     - 0.100
     - 0.100
   * - TNS setup / hold (ns)
     - -7.32 / -0.12
     - -7.47 / -0.12
   * - stage time (s)
     - 221
     - 320

Every clock meets setup and hold at both corners except ``disp_clk`` at the
fast corner. Those paths end at the display outputs, which the constraints
check at the same ``disp_clk`` edge (multicycle 0) because the delay line is
meant to put the clock into the middle of the data. The repair reported
the worst path from clk_pixel to ``disp_data[2]``. The miss (-1.50 ns, 6.8%
of the 22.222 ns period) most likely comes from the delay line being too
short at the fast corner against the 1.5 ns output delay, which no layout
stage changes. The path was not traced further. The setup TNS is all on
those outputs.

The netlist under the second run was synthesized again by make, from the
RTL of c6fc785 (constant selects in lane_pixel_writer and stream_parser).

Not checked: clock skew against the limits, which is left to sign-off.
