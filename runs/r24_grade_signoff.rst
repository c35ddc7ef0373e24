=====================================================================
r24: 130 MHz grade, shift scenes with wires and the first sign-off
=====================================================================

This run took the grade ``hamlet_fbdec_130`` from synthesis to GDS and
views with the flow of commit d635666, then through the whole sign-off
command and the project's own checks (``make signoff-130``, 110 minutes,
8 layout threads, sign-off at 6 cores). Layout slacks below are the
layout timer's at the slow corner with the 5% derates, hold at the fast
corner; sign-off figures come from the command's report.

Route fix: hold repair in shift without wires
=============================================

In r23 the route fix stage took lane 1's code loop from +0.922 ns on the
detailed routes to +0.153 ns. The worst path after it carried five delay
cells that the stage had added (2.75 ns in all), one after the launching
flop ``length_onehot[10]``, two in the middle and two before the table RAM
address pin::

     0.735    5.185 v hold20349/X (sg13g2_dlygate4sd3_1)
     0.370    6.950 ^ hold20303/X (sg13g2_dlygate4sd2_1)
     0.599    7.549 ^ hold20304/X (sg13g2_dlygate4sd3_1)
     0.422   11.447 v hold20242/X (sg13g2_dlygate4sd2_1)
     0.627   12.073 v hold20243/X (sg13g2_dlygate4sd3_1)

The nets they sit on had 1.58 to 1.93 ns of setup slack after the
detailed route, above the 1.5 ns under which hold repair keeps off, so
the protection did not cover them. They came from the stage's shift-mode
hold repair, which had found 473 ends under its 0.1 ns margin and added 720
cells. The stage extracts the routes first and defines the shift scenes
afterwards, and those scenes then have no wires. On r23's routed database
we timed the shift scenes both ways:

.. list-table::
   :header-rows: 1

   * - shift scenes
     - fast, ends under 0.1 ns
     - fast, worst hold
     - slow, ends under 0.1 ns
     - slow, worst hold
   * - defined after the extraction
     - 458
     - -0.231 ns
     - 303
     - -0.551 ns (lane 2 tile RAM ``A_DIN[22]``)
   * - extracted again
     - 7
     - +0.076 ns
     - none
     - above 0.1 ns

The global route stage has the same order. There the grade's scenes got
wires only because its short-branch padding estimated them again after
inserting a cell. The route and route fix stages now estimate the wires
again once the shift scenes exist, under the setting
``shift_scene_wires``, which only the grade sets. The released levels keep
the old order, so that their databases rebuild exactly. Their route stage
added 285 cells and their route fix 300 in shift on such timing; we did not
measure how many of them hold needed. ``make check-release`` on a clean
clone of d635666 gave PASS 4 of 4 in 36 minutes 7 seconds.

.. list-table:: Layout timer, grade, before and after
   :header-rows: 1

   * - stage
     - r23 (flow 44f8165)
     - r24 (flow d635666)
   * - placement, ideal clocks, ``clk_core``
     - +0.242 ns (lane 1 tile RAM read)
     - +0.242 ns, the same DEF
   * - clock tree, ``clk_core``
     - +0.585 ns
     - +0.585 ns
   * - global route, ``clk_core``
     - +0.506 ns, overflow 0
     - +0.506 ns, overflow 0
   * - detailed route, ``clk_core``; router markers
     - +0.565 ns; 0
     - +0.571 ns; 0
   * - route fix: cells added in func / shift; cells new, resized or moved
     - 6 / 720; 811
     - 10 / 5; 21
   * - route fix, code loop lanes 0 / 1 / 2
     - +0.403 / +0.153 / +0.408 ns
     - +1.093 / +1.047 / +1.187 ns
   * - route fix, ``clk_core``; hold fast, func / shift
     - +0.153 ns; +0.102 / +0.101 ns
     - +0.571 ns (lane 1 tile RAM read); +0.101 / +0.101 ns

The placed DEF of both runs has the same checksum, and the tree's path
groups read the same slacks. The placement's path group report now takes the placement stage's wire model:
with the default model it read -0.465 ns against the stage's own +0.242 ns.
At placement the code loop had +1.18, +1.33 and +1.60 ns, the tile RAM read
+0.24 to +0.37 ns and the SDRAM read capture -2.67 ns, since the capture
offset is built with the tree.

Sign-off
========

The command gave SIGNOFF FAIL: failed coverage, gatesim, clocks and
electrical; open bench and mutants; 23 checks passed, among them slack (39
of 39), corners, exceptions, crossings, equiv, rtl, routing, antenna, ir,
drc and lvs (26 of 26)::

    FAIL  clocks       14 of 16 items passed, 695 s
            fail slew/func/typ_1p20V_25C: 158.27 ps (at most 150), u_lane[0].u_decode.u_code_loop.window_reg[37]$_DFF_PN0_/CLK; 1 of 13323 pins over
    FAIL  gatesim      22 of 24 items passed, 999 s
            fail synth/test=reset_host,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL at 1271208300: host bus stalled with 294 bytes left
    SIGNOFF FAIL hamlet_fbdec_130 (not signed off): 23 passed; failed: coverage, gatesim, clocks, electrical; open: bench, mutants

- Electrical: the 16 ``sdram_dq`` pads at 10.39 pF, as in the 115 MHz
  chip (run r13).
- Bench, coverage, mutants and gatesim: the reset_host run fails on the
  RTL and on both netlists, from the stream parser's fault in the dispatch
  cycle (run r21). Coverage and mutants are not measured while a run fails.
- Clocks: one pin over the clock slew limit at the typical corner. The leaf
  inverter of ``window_reg[37]`` also fed the buffers of two late capture
  leaves of lane 0's tile RAM, one of them 460 um away. The clock tree stage
  had grouped the capture flops by y and hung each group on the leaf of its
  lowest flop. Run r25 groups them along the RAM's data pins.

.. list-table:: Sign-off figures, func mode unless named
   :header-rows: 1

   * - figure
     - r24
   * - setup slow / typical / fast
     - +0.561 / +1.479 / +0.159 ns
   * - hold slow / typical / fast
     - +0.212 / +0.170 / +0.051 ns
   * - shift: setup slow, hold fast
     - +7.568 ns, +0.080 ns
   * - worst ``clk_core`` path at slow
     - lane 1 table RAM read into ``table_output_reg[20]``
   * - code loop into the table RAM address, slow
     - +0.854 ns (lane 1, from ``context_reg[1]``)
   * - tile RAM read, slow
     - +0.599 ns (lane 1)
   * - SDRAM read capture, slow
     - +1.422 ns
   * - IR drop, power (bench activity)
     - 1.145% (13.74 mV), 111.5 mW
   * - cells after synthesis, placed; utilization
     - 64,707, 76,684; 52.1%
   * - DRC, router violations
     - 0, 0

The project's own checks passed on this database: the floorplan check (21
items), the four-state run on the grade's RTL and on its routed netlist
(72,280 checks each), the scan shift of the four chains, the clock report,
the view readback at three corners (every arc within 0.2 ns), the hand-off
SDC's core period (7.692 ns, no 8.695), and the equivalence proof of the
synthesized netlist against the grade's RTL (every job EQUIVALENT). Three
rows for the grade went into signoff/pending: the pad load, coverage and
the gate-level reset_host runs.
