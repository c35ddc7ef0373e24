===============================================
r15: the display output stage and its delay line
===============================================

Run r11 left three display items open. In functional mode setup at
``disp_clk`` missed by 0.122 ns at the fast corner (5 of 52 endpoints). In
shift ``disp_data`` missed the tester's 15 ns output budget by 0.980 ns at
the slow corner (13 of 54 endpoints). And the ``disp_clk`` mux passed
``clock_on_reg``, for which the layout needed a false path of its own. We
changed the output stage and laid the design out again five times, each time judging only with sign-off's slack and electrical checks
(``signoff run --only slack,electrical``), since the layout's own timer reads
the forwarded clock with the latency of the other corner (below).

Cause
=====

Sign-off's paths of r11, read edge by edge, showed that only the falling
``disp_clk`` edge was short. At the fast corner the output pad's falling edge
into 10 pF took 1.40 ns against 2.30 ns for a rising data bit, and at the slow
corner the ``clk_pixel`` input pad's falling edge took 0.79 ns against
0.16 ns rising, so the falling edge lost setup at one corner and hold at the
other. The rising edge kept +0.21 ns of setup and +1.36 ns of hold.

The endpoints were not alike either. The placer had put the data muxes up to
900 um from their pads (248 fF on ``disp_data[0]``, 0.31 ns input edge at the
pad) and the strobes about 400 um away (81 fF), so a data bit reached its pad
later than a strobe. The data bits therefore set the fast setup and the
strobes the slow hold::

    r11, falling disp_clk edge        fast setup   slow hold
    disp_data[0]  (248 fF)            -0.122       +0.569
    disp_data[11] (165 fF)            +0.141       +0.261
    disp_hsync    ( 81 fF)            +0.276       +0.061

In shift the DDR selects toggled with the scan clock, so the falling-edge
registers and the select's own falling edge reached the pads half a period
after the rising edge, through a 5.2 ns pad at 10 pF.

Changes
=======

- Every output, ``disp_clk`` included, is now a select mux (the clock mux
  wrapper) and a DDR mux, both placed by the placement stage in the core row
  beside the output's pad, found through the netlist's connections. The
  select is ``clk_pixel`` in function and a constant low in test mode, so in
  shift each output shows its rising-edge register and ``disp_data[3:0]`` the
  chain ends. ``disp_clk``'s select takes the scan clock without the delay
  line in test mode.
- ``clock_on_reg`` is gone and the ``disp_clk`` DDR mux has its inputs tied to
  0 and 1, so the layout reads the sign-off constraints alone.
- The delay line was trimmed with shorter cells: first 12 long cells and a
  medium one (trial A), then a short one as well (trial B).

Sign-off figures
================

.. list-table::
   :header-rows: 1

   * - figure (sign-off, ns)
     - r11
     - trial A, 12 long + 1 medium
     - trial B, 12 long + 1 medium + 1 short
   * - display setup, fast, func
     - -0.122 (``disp_data[0]``)
     - +0.096 (``disp_data[6]``)
     - +0.142 (``disp_data[1]``)
   * - display hold, slow, func
     - +0.061 (``disp_hsync``)
     - +0.457 (``disp_data[2]``)
     - +0.197 (``disp_data[11]``)
   * - display outputs in shift, slow, against the 15 ns budget
     - -0.980 (``disp_data[6]``)
     - +15.875 (``disp_clk``), +23.2 (``disp_data[0]``)
     - met
   * - worst hold, shift, fast
     - met
     - met
     - -0.030, 20 scan links
   * - worst setup, func, slow
     - +0.405
     - +0.574
     - +0.567

Trial B's delay line is kept: it balances the falling edge better (the
smaller side is 0.142 ns against 0.096 ns). Both pending rows of the display outputs were
removed after trial A, where sign-off reported that nothing failed under
them.

Trial B's layout showed a new miss in shift: 20 scan links from lane 0 and
lane 1 flops into the combiner, the write data FIFO and the parser held by
up to -0.030 ns at the fast corner. It does not come from the display
change. The launch flop hangs on a lane's gated clock tree and the capture
flop on the free core tree, and sign-off reads one branch of the core tree
0.25 ns slower than the layout's extraction does (a stage into 291 fF: 0.31 ns
in sign-off, 0.06 ns in the layout), so the layout read +0.20 ns where
sign-off read -0.030 ns::

    fail hold/shift/fast_1p32V_m40C: -0.030064 ns (at least 0),
      u_lane[0].u_decode.u_pixel_writer.word_reg[60]$_DFFE_PN0P_/Q to
      u_combiner.write_reg_data[63]$_DFFE_PN0P_/SCD; 20 of 13766 endpoints miss, by 0.293 ns in all

Three fixes were tried, each a layout of its own from the stage it changed:

- Trial C: the route fix stage gave every scan link between two clock
  subtrees with less than 0.3 ns of hold in shift a long delay cell, inside
  its incremental global route (1,368 cells). The same 20 links missed
  (-0.029 ns): their slack there was that of the estimates.
- Trial D: the same on the extracted routes, ahead of the repair (2,368
  cells, found among the 5,000 worst hold paths). The same 20 links missed
  (-0.027 ns), since they were not among those delayed, and the cells cost
  3.8% of the cell area.
- Trial E, kept: the scan stitching takes the flops clock subtree by subtree,
  a clock gate starting a subtree of its own, so a chain changes subtree only
  where it changes domain or gate, through a lockup latch (7 in all). The
  route fix stage is that of trial B.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, ns)
     - trial B
     - trial C
     - trial D
     - trial E
   * - worst hold, shift, fast
     - -0.030
     - -0.029
     - -0.027
     - +0.082
   * - display setup, fast, func
     - +0.142
     - +0.142
     - +0.142
     - +0.172
   * - display hold, slow, func
     - +0.197
     - +0.197
     - +0.197
     - +0.187
   * - worst setup, func, slow
     - +0.567
     - +0.535
     - +0.454
     - +0.597

The layout's own timer
======================

The layout's multi-corner session read the display hold at the slow corner
as -0.549 ns in trial B, where sign-off, with one corner loaded, read
+0.197 ns. The forwarded clock's latency in such a session mixes the
corners, so its display figures are not used. Its hold repair stops on those
ports (they are dont_touch) with a warning.

With trial E sign-off's slack check passes in both modes at every corner
(display setup at the fast corner +0.172 ns, display hold at the slow corner
+0.187 ns, hold in shift at the fast corner +0.082 ns), and the electrical
check fails only on the listed sdram_dq pad load.

Not run
=======

Only the slack and electrical checks of sign-off ran on these trials. The
whole sign-off, DRC, LVS and the project's own checks ran in the release
run. The testbench (bench check) passed on the changed RTL of each trial.
