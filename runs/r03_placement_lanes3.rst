==================================
r03: placement at LANES = 3
==================================

The netlist at LANES = 3 (65,865 cells, 13,314 registers, commit 479e98e) was
placed with the same scripts. The core is 2,100 x 2,102 um and the die 2,820 um at 52%
starting utilization; the plan's 2,610 um assumed half the cell area.

Worst slack by clock after placement (ideal clocks)::

    Worst slack clk_core: 1.259 ns
    Worst slack clk_sdram: -2.668 ns
    Worst slack clk_pixel: 6.993 ns
    Worst slack clk_host: 1.826 ns
    Worst slack clk_ring: 6.991 ns
    Worst slack sdram_clk: 6.956 ns
    Worst slack disp_clk: 2.031 ns

Every clock is within 5% of its period except clk_sdram, whose worst paths are
the sixteen ``sdram_dq`` capture flops: 11.97 ns of pad and board delay
against a 9.32 ns requirement with an ideal clock. The specification puts
those flops on a late leaf of at least 2.5 ns, built at the clock tree stage.

The floorplan check passed every item (utilization 53.0%, keep-out free of
cells and Metal1 to Metal4, 21 pads a side, macros in N and FS, three bands
at 49.6 to 54.1% density, no signal above Metal5, four chains of 3,308 flops).
The early sign-off on the placed DEF gave SIGNOFF PARTIAL with sdc,
constrained and exceptions passing.

Global placement ended at 0.099 overflow; no global route has been run on
this placement.
