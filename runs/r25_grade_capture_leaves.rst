=================================================================
r25: 130 MHz grade, capture leaves along the RAM, whole sign-off
=================================================================

Run r24 failed the clock slew limit on one pin at the typical corner:
``u_lane[0].u_decode.u_code_loop.window_reg[37]`` had 158 ps against
150 ps. Its leaf inverter (``sg13g2_inv_2``) drove three flops and the
buffers of two late capture leaves of lane 0's tile RAM, one of them
460 um away::

    net clknet_leaf_104__000516_ sinks 4
      Y   clkbuf_leaf_104__000516_          sg13g2_inv_2 1183.2 2014.74
      CLK u_lane[0]...window_reg[37]        sg13g2_sdfrbpq_1 1194.72 2007.18
      A   tile_capture_0_4_buffer17324      sg13g2_buf_4  719.52 2018.52
      A   tile_capture_0_7_buffer17329      sg13g2_buf_4 1050.72 2022.3

The clock tree stage had sorted the 64 read capture flops of a tile RAM by
y, taken them eight at a time and hung each group on the leaf of its lowest
flop. The flops lie in a row under the RAM's data pins, so a group sorted by
y spans much of the RAM's width, and its first flop's leaf can be far from
the group's buffer, which stands at the group's centre. The stage now sorts
them by x and hangs each group on whichever of its leaves has its driver
nearest the group's centre (commit 64432ba). The released levels do not
schedule their RAM clocks, and ``make check-release`` on a clean clone of
4e759be gave PASS 4 of 4 in 43 minutes 51 seconds.

Each lane still gets eight late leaves with one delay cell each. The
capture flops came 0.39, 0.37 and 0.39 ns behind their lanes' means (3.59
against 3.20, 3.51 against 3.14 and 3.45 against 3.06 ns). The tile and
table RAM clocks came as in r23.

Sign-off
========

The whole ``make signoff-130`` of commit 4e759be took 117 minutes (lvs ended
87 minutes into the command) beside the release rebuild and a CI run, and gave::

    PASS  clocks       16 of 16 items passed, 1259 s
    PASS  slack        39 of 39 items passed, 587 s
    PASS  drc          3 of 3 items passed, 3288 s
    PASS  lvs          26 of 26 items passed, 5215 s
    SIGNOFF OPEN hamlet_fbdec_130 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every open item stands in signoff/pending: the ``sdram_dq`` pad load, as
in the 115 MHz chip (run r13), and the reset_host run, which the stream
parser's fault in the dispatch cycle fails on the RTL and on both netlists
(run r21), and with it coverage and mutants, which are not measured while
a run fails. The grade is not signed off.

.. list-table:: Sign-off figures, func mode unless named
   :header-rows: 1

   * - figure
     - r24 (flow d635666)
     - r25 (flow 64432ba)
   * - setup slow / typical / fast
     - +0.561 / +1.479 / +0.159 ns
     - +0.526 / +1.494 / +0.173 ns
   * - hold slow / typical / fast
     - +0.212 / +0.170 / +0.051 ns
     - +0.195 / +0.164 / +0.082 ns
   * - shift: setup slow, hold fast
     - +7.568 ns, +0.080 ns
     - +7.769 ns, +0.083 ns
   * - worst setup path at slow
     - lane 1 table RAM read
     - ``u_parser.payload_out_valid`` to ``u_parser.byte_reg[7]``
   * - code loop into the table RAM address, slow
     - +0.854 ns
     - +0.591 ns (lane 1, from ``context_reg[1]``)
   * - tile RAM read, slow
     - +0.599 ns (lane 1)
     - +0.599 ns (lane 1)
   * - SDRAM read capture, slow
     - +1.422 ns
     - +1.449 ns
   * - worst clock slew (limit 150 ps)
     - 158.3 ps
     - 144.6 ps
   * - IR drop; power with the bench's activity
     - 1.145% (13.74 mV); 111.5 mW
     - 1.143% (13.71 mV); 111.3 mW
   * - cells after synthesis, placed; utilization
     - 64,707, 76,684; 52.1%
     - 64,707, 76,833; 52.1%
   * - DRC, router violations
     - 0, 0
     - 0, 0

Lane 1's code loop lost 0.26 ns against r24 at sign-off, and the layout
timer shows most of it after the route fix (+0.826 ns against +1.047 ns;
lanes 0 and 2 +1.095 and +1.253 ns). The new groups load other leaves of
lane 1's tree, and the repairs after the tree then went differently; we did
not trace which change cost the time. The path keeps +0.59 ns at sign-off.
In shift the scan links into the late capture leaves hold by +0.111 ns at
the fast corner in the layout timer, and every shift path by +0.083 ns at
sign-off.

The project's own checks passed on this database: the floorplan check, the
four-state run on the grade's RTL and on its routed netlist (72,280 checks
each), the scan shift of the four chains (3,304, 3,304, 3,304 and 3,301
flops), the clock report (``clk_core`` 9,567 sinks, 3.69 to 4.54 ns at
slow, the 16 read capture flops of ``clk_sdram`` 5.81 to 6.45 ns), the
view readback at three corners (every arc within 0.2 ns), the hand-off
SDC's core period (7.692 ns, no 8.695), and the equivalence proof of the
synthesized netlist against the grade's RTL (15 jobs, all EQUIVALENT). The
CI script passed on a clean clone of 5fba485 with an empty home folder in
27 minutes 46 seconds, run beside this sign-off.

What is left for the grade
==========================

- The pad load cannot pass with the kit's pads at the specified board
  load (run r13); it stays open as in the 115 MHz chip.
- The reset_host run, and with it coverage, mutants and the gate-level
  runs, waits on a decision about the parser fault. Its fix
  (``tests/cases/parser_dispatch_drop.patch``) is an RTL change that the
  grade's rule for RTL changes, which admits only changes that a timing
  report asks for, does not cover. With it the bench caught 26 of 30 and
  17 of 20 mutants at 7.692 ns (``make probe-parser-fix``, run r21).
- No timing report of the grade asks for an RTL change: every path meets
  at every corner in both modes with +0.53 ns or more of setup at slow.

The picture runs/pictures/grade_130_routed.png shows this run's routed
grade.
