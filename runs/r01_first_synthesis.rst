=========================================
r01: first synthesis and the lane count
=========================================

The whole chip was synthesized at LANES = 4, at the real clock periods, with
the slow-corner libraries and register names kept (tools/ has the command).
A second build kept the units apart to count them.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - decode_lane, each
     - 12,365
     - 5,000
   * - sdram_bridge
     - 7,183
     - 1,500 (all FIFOs)
   * - sdram_arbiter
     - 6,872
     - 1,600
   * - stream_parser
     - 5,668
     - 2,500
   * - scanout
     - 1,751
     - 1,400
   * - reg_ring
     - 1,646
     - 1,200
   * - write_combiner
     - 1,539
     - 1,500
   * - sdram_ctrl and sdram_phy
     - 997
     - 1,500
   * - host_if
     - 422
     - 600
   * - clocks, resets, pads and top
     - 202
     - 300

The flat netlist had 74,748 cells and 15,025 registers. Lines from the
synthesis results::

    cells 74748
    registers 15025
    worst slack -0.5977
    total negative slack -1.3787

Every IHP flop has a reset pin and no enable, so a register bit costs a flop
and a mux, and the lane holds 720 flops of code limits, the colour cache and
about eleven 64-bit registers. The plan's estimate counted about half that.

Decision: the count within three to five lanes nearest the planned 31,500
cells is three lanes (about 62,400 cells; 65,865 after the reset fixes of
479e98e, which deepened the read-data FIFO), so
LANES is 3. The throughput goal is per lane and is unchanged.

Not checked here: timing beyond synthesis's own estimate.
