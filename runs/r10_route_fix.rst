=====================================================
r10: kept delta nets, a clk_core miss and a route fix
=====================================================

The layout was rebuilt in a fresh clone of commit 60bfe14, in which synthesis
keeps the delta channels' input and result nets whole for the ECO (144 nets,
73 cells more than before, 65,880 against 65,807). The whole layout took about
12 minutes at 8 threads. Only the slack, electrical and clocks checks of
sign-off were run on it, since the layout's own routed timing already showed
a clk_core miss (-0.201 ns) that r09 did not have.

Sign-off found a new setup miss in functional mode at the slow corner::

    FAIL  slack        36 of 39 items passed
      fail setup/func/slow_1p08V_125C: -0.68698 ns, u_lane[2].u_decode.u_code_loop.context_reg[1]$_DFFE_PN0P_/Q
           to u_lane[2].u_decode.u_table_ram.u_macro/A_ADDR[3]; 6 of 26991 endpoints miss, by 2.206 ns in all

The path is lane 2's code loop into its table RAM address. Its worst steps
were a ``sg13g2_nor4_1`` driving 78 fF with a 2.1 ns edge (1.88 ns), an
``sg13g2_xnor2_1`` driving 86 fF (1.04 ns), two ``sg13g2_buf_1`` on long
wires and the hold delay cells in front of the RAM pin (0.83 ns). The
repair on global routes had seen this path met: the global route estimated it
0.55 ns faster than the extracted detailed route, so no repair reached it, and
sign-off read it another 0.44 ns slower than the layout's own extraction.

A margin of 0.4 ns for the repair on global routes (a trial, not kept)
brought the layout's routed slack to +0.057 ns and sign-off's to -0.384 ns.
The fix kept is a stage of its own after detailed routing (flow/route_fix.tcl,
commit 3aedbae): it repairs setup on the extracted routes with a 0.5 ns
margin, legalizes, takes the wires off every net of a new, resized or moved
cell and routes only those again. On the trial layout it changed 1,825 cells
and routed 3,341 nets again in 77 s, with no router marker and no antenna
fault left.

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r10 layout
     - r10 with route fix (trial)
   * - func setup, slow, clk_core (sign-off, ns)
     - +0.27
     - -0.687
     - met (only the listed display outputs fail)
   * - func setup, slow, clk_core (layout's own, ns)
     - not kept
     - -0.201
     - +0.561
   * - display output setup, fast, func (ns)
     - -0.207
     - -0.121
     - -0.119
   * - disp_data tester budget, slow, shift (ns)
     - -0.808
     - -0.951
     - -0.976
   * - worst hold (ns)
     - +0.088
     - not taken
     - +0.061
   * - sdram_dq pad load (pF, against 10)
     - 10.39
     - 10.39
     - not run

The shift miss of the display outputs has two parts. The falling-edge
display registers launch half a period before the strobe through the A1 side
of their output muxes (-0.98 ns on ``high_half_reg[6]``), and the mux select,
which is the clock, reaches the pins 0.51 ns late: 0.97 ns in the ``clk_core``
input pad, 0.77 ns of scan clock feed, 0.38 ns in the pixel clock mux, 0.78 ns
of tree, 0.81 ns in the data mux driving a 0.3 pF wire to its pad and 5.17 ns
in the pad at 10 pF. Both stay listed. The display outputs' fast setup and the
sdram_dq load are unchanged from r09.
