===================================
r02: first placement at LANES = 4
===================================

The netlist of r01 went through floorplan, pad ring, macro bands, scan swap
and stitching, power grid and global placement. The die came out at 2,986 um
for a core of 2,265 um at 52% utilization, above the plan's 2,610 um, because
the standard cells took 1.27 mm2 against the plan's 0.70.

Worst slack by clock after placement (ideal clocks)::

    Worst slack clk_core: -9.841 ns
    Worst slack clk_sdram: -2.668 ns
    Worst slack clk_host: 1.811 ns

The clk_core figure was not a core path. It ran from ``host_data[2]`` through
its pad into the scan data input of the first flop of a chain, timed in
functional mode as a host-to-core crossing although scan_en is held low. The
clk_sdram figure is the read capture, which waits for its late clock leaf at
the clock tree stage. Core-to-core paths had +1.30 ns.

Fixes that followed: LANES = 3 (r01), and the scan data inputs bounded by the
scan period in functional mode, so that only shift times them (constraints).

Not run: routing, hold, sign-off.
