================================================
r16: a timing repair of the saturating-delta ECO
================================================

In r12 the ECO database met functional setup at the slow corner by only
+0.032 ns in sign-off, against +0.405 ns for the frozen design of r11. We ran
flow/eco.tcl with a repair stage of its own on the routed database of commit
b2426c5 (final DEF equal to r11's), then the finish step, and judged the result with the ECO's sign-off configuration
pointed at the new DEF. The same run without the repair stage reproduced
r12's final DEF exactly, and sign-off read +0.032 ns on it again.

The paths after the clamp
=========================

Every path that lost margin ends at lane 2's ``pixel_color`` registers of the
green channel (14 paths under 0.8 ns through the clamp, all in that channel).
Before the ECO, a low bit of the delta sum left the adder early: the path to
``pixel_color[5]`` took the bit's own XOR and had +1.94 ns in the layout's
timer. The clamp makes every bit of a channel wait for the sum's sign bit,
which ends the adder's carry chain, and that bit now drives the selects of
all six muxes of the channel. The worst path, seen by the layout's timer on
the extracted routes::

    rebuffer5040/X   (sg13g2_buf_1)   6 loads, 143 fF   0.758 ns
    rebuffer5041/Y   (sg13g2_inv_1)   3 loads, 134 fF   1.086 ns
    _063783_/Y       (sg13g2_nand2_1) 2 loads, 133 fF   1.106 ns
    ... carry chain to the sign bit                      1.315 ns
    _094922_/Y       (sg13g2_xnor2_1) 6 mux selects      0.528 ns
    eco_clamp_2_green_bit_5/X (sg13g2_mux2_1)            0.333 ns
    slack +0.180 ns (sign-off +0.032 ns)

The weak cells on long wires at the head of the path were there in r11. The
clamp adds the carry chain, the loaded sign bit and the mux to a path that
used to end after the first stage of the adder.

The repair
==========

After the clamp is routed, the script extracts the routes and collects the
cells of every path through a clamp mux with less than 0.8 ns of slack. It
then holds every other cell and net by dont_touch and repairs setup with a
0.8 ns margin, sizing and buffering only (no buffer removal, pin swaps,
cloning or cell moves). The margin lies above the start layout's own worst
slack in the layout's timer (+0.651 ns) and covers sign-off reading the clamp
path 0.15 ns later than that timer in r12.

The repair places a grown cell where it fits, which moved eight cells of the
start layout in the first round. The script puts every start cell back at its
origin and keeps a larger size only where the row is free over the whole new
width, so the cell grows into the room the filler cells left. A cell without
that room gets its own size back and is held, and a second round buffers
round it. Each size that the margin does not need is then taken back. The
new buffers are legalized with every start cell locked, and only the nets of
new or resized cells are routed again, with an antenna repair as for the
clamp. Sign-off's frozen check compares placement as "no start cell moved or
removed", and a cell resized in place passes it.

The repair kept one resized cell of the start layout, ``rebuffer5040``
(sg13g2_buf_1 to sg13g2_buf_4, 0.758 to 0.319 ns, and 1.086 to 0.617 ns in
the inverter after it), and added two buffers. One of them, an sg13g2_buf_4,
drives the six mux selects from the sign bit (0.528 ns in the XNOR and
0.333 ns in the mux before, 0.185, 0.189 and 0.231 ns after). It routed 6
nets again. The inverter after ``rebuffer5040`` had no room to grow and
stays an sg13g2_inv_1, and the NAND gate on its long wire (``_063783_``,
1.106 ns) is unchanged. The worst clamp path then read +1.37 ns in the
layout's timer and +1.202 ns in sign-off, and the worst setup path of the
ECO is again the frozen design's own (lane 2's
``u_tile_port.ram_write_data[15]``)::

    Clamp repair: 14 paths under 0.8 ns, 179 cells free
    Clamp repair round 1: 8 start cells put back, 14 grown, 8 of them given their own size back
    Clamp repair round 2: 0 start cells put back, 6 grown, 0 of them given their own size back
    Clamp repair: 1 cells resized, 2 cells added, 6 nets routed again

An earlier trial without the step that takes sizes back kept six resized
cells and routed 15 nets again. Two of those nets came to run on Metal4
beside the scan clock feed's trunk, which made the listed shift-mode miss of
the display outputs 4.8 ps worse (-0.985 ns), so we added that step.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - r11 frozen
     - r12 ECO
     - r16 ECO with repair
   * - func setup, slow (sign-off, ns)
     - +0.405
     - +0.032
     - +0.404
   * - worst clamp path, func setup, slow (sign-off, ns)
     - n/a
     - +0.032
     - +1.202
   * - clk_core setup, slow (layout's timer, ns)
     - +0.651
     - +0.183
     - +0.651
   * - func hold, slow and fast (sign-off, ns)
     - +0.061, +0.103
     - +0.061, +0.105
     - +0.061, +0.105
   * - display output setup, fast, func (ns)
     - -0.122
     - -0.122
     - -0.122
   * - disp_data tester budget, slow, shift (ns)
     - -0.980
     - -0.980
     - -0.980
   * - changed instances against the start layout
     - n/a
     - 192 (144 added, 48 reconnected), 0.238%
     - 196 (146 added, 1 resized, 49 reconnected), 0.243%
   * - frozen check
     - n/a
     - 6 of 6, 0 changes, 144 cells added
     - 6 of 6, 0 changes, 146 cells added, 1 resized
   * - router markers, antenna faults (final checks of the finish step)
     - 0, 0
     - 0, 0
     - 0, 0
   * - sign-off routing and antenna checks
     - pass
     - pass
     - pass
   * - sign-off electrical check
     - open (the 16 sdram_dq pads at 10.39 pF)
     - 13 of 19, the same
     - 13 of 19, the same
   * - ECO netlist against the patched synthesis
     - n/a
     - equivalent
     - equivalent

The r16 sign-off figures come from ``signoff run`` of the ECO's configuration
with ``--only slack``, ``--only frozen,routing,antenna`` and
``--only electrical,placement``, with
``layout_def`` set to this run's final DEF. Every other slack figure of the
slack check, in both modes and at all three corners, is within 0.04 ps of
r12's. The layout's timer read the r11 and r12 columns in this run, on the
start database and on the script's result without its repair stage. The
instance count comes from scripts/check_eco.py against the start
DEF (80,817 instances without filler cells, the count that gives r12's
0.238%), and the equivalence from the project's layout equivalence job on
this run's netlist and the netlist synthesized from the patched RTL.

Not checked
===========

- The whole sign-off run was not made on this database. Of its checks only
  slack, frozen, routing, antenna, electrical and placement ran. The GDS and
  its DRC and LVS, gate-level simulation, the scan shift and four-state
  checks on the new netlist, and the clock report were not run.
- The script has not run on the frozen database rebuilt with the changed
  display output stage. It finds the clamp's paths and the cells to change by
  timing queries, so the cells it resizes will differ there.
