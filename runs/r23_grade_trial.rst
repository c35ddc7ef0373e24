==========================================================
r23: 130 MHz grade, trial to the global route
==========================================================

The grade ``hamlet_fbdec_130`` is the frozen RTL with the saturating-delta
patch, synthesized and laid out afresh with ``clk_core`` at 7.692 ns. This
trial, in its final form with the flow of commit 44f8165, took it from
synthesis through the released floorplan, pads, macro bands, power grid,
scan, placement and clock tree to the global route with its repairs, all at
8 layout threads, and then on to the detailed route and the route fix stage.
Every slack below is at the slow corner with the 5% derates and the grade's
0.231 ns setup uncertainty, except hold, which is at the fast corner. The
report of each stage comes from ``scripts/path_groups.tcl``, which gives the
worst path of each group; wires are placement estimates at the tree, global
routes at the global route and extracted routes after it.

Synthesis and placement
=======================

Synthesis at 7.692 ns gave 64,727 cells against 64,730 for the released RTL
at 8.695 ns, in under a minute. After placement, with ideal clocks,
``clk_core`` had +0.242 ns, on lane 1's tile RAM read into
``u_tile_port.read_data[46]``. The released placement had +1.219 ns there,
so the period alone accounts for the difference. The floorplan check passed
on the grade's placement: the locked 2,820 um die, 52.9% utilization, lane
bands at 52.5%, 49.5% and 49.1%, the keep-out clean, 21 pads a side, and
chains of 3,304, 3,304, 3,304 and 3,301 flops.

The release's own sign-off report (func, slow) showed where the grade
starts. Eleven ``clk_core`` ends had under 1.0 ns at 115 MHz and all miss at
7.692 ns: four on the code loop into the table RAM address (worst +0.597 ns,
lane 2), six on the code loop's length decode (+0.856 ns, lane 2) and one
delta channel (+0.945 ns, lane 1). Ten of them start at their lane's
``context_reg``. Behind them come 192 tile RAM reads at +1.17 to +1.30 ns,
which leave +0.20 to +0.33 ns at 7.692 ns. In the release every RAM clock
pin arrived within 0.08 ns of its lane's registers on average, so no useful
skew existed to build on. The two delay cells (1.08 ns) in front of lane 2's
table RAM address bit 6 sat after the address mux, where the long paths of
the code loop and the short hold paths from ``table_address_reg`` meet.

Clock schedule
==============

With the released tree scheme the code loop into the table RAM address was
the worst path after the tree, and the tile RAM read had no margin left for
routing. The clock tree stage now schedules the lanes' RAM clocks
(``flow/hamlet_fbdec_130.tcl``):

- Each tile RAM clock pin moves to the tree net whose arrival is nearest
  0.25 ns ahead of its lane's mean. Lanes 0 and 2 found such a net (2.92
  against 3.20 ns, 2.88 against 3.06 ns). Lane 1 found none near its RAM and
  stays on a leaf.
- The 64 read capture flops of each tile RAM go onto eight late leaves, a
  buffer at each group of eight and delay cells ahead of it, until they are
  at least 0.30 ns behind the lane's mean. They came 0.44, 0.37 and 0.39 ns
  late. The stage after them had over 3 ns to spare.
- Each table RAM clock gets a buffer and delay cells until it is at least
  0.40 ns behind the lane's mean. It came 0.42, 0.58 and 0.42 ns late.

The later table RAM clock needs more hold delay on the address. Hold repair
puts it on the net that drives the end, which every path of the code loop
shares. In the first schedule trial two such cells took 1.32 ns from lane
0's code loop, which gained only 0.07 ns. Hold delay for an end with less
than 2.5 ns of setup slack now goes before the last pin of its hold path
whose setup slack is at least 1.0 ns above the end's
(``flow/hold_branches.tcl``), here 75 delay cells for 21 ends at the tree.
The hold repairs that follow keep off every net whose driver has under
1.5 ns of setup slack and off those drivers (3,289 nets at the tree), and
pad only ends that miss their margin (``-hold_missed_only``). Each of these
came from a trial that showed the repair at work on the code loop:

- With the hold repair free, the global route's repair put 1.6 ns of delay
  cells back into lane 0's code loop (+0.129 ns at the global route).
- With the nets along the four worst paths of each end kept from it, the
  route fix padded a net those paths had missed.
- With every such net kept from it, the route fix sized a buffer on one of
  them into a delay cell and still put delay cells in front of the address
  pins, which met hold already (lane 2's code loop from +1.15 to -0.007 ns).
- With the drivers kept as well, the route fix left +0.037 ns, and with the
  repair padding only ends that miss, +0.153 ns.

.. list-table:: Worst slack of each group (ns)
   :header-rows: 1

   * - group
     - tree, released scheme
     - tree, schedule
     - global route
     - detailed route
     - route fix
   * - code loop into table RAM address, lanes 0 / 1 / 2
     - +0.076 / +0.148 / +0.118
     - +0.586 / +1.058 / +0.627
     - +0.894 / +1.064 / +0.744
     - +1.126 / +0.922 / +1.210
     - +0.403 / +0.153 / +0.408
   * - tile RAM read, lanes 0 / 1 / 2
     - +0.194 / +0.215 / +0.209
     - +0.801 / +0.585 / +0.688
     - +0.791 / +0.575 / +0.695
     - +0.800 / +0.565 / +0.701
     - +0.802 / +0.566 / +0.706
   * - table RAM read, lanes 0 / 1 / 2
     - +1.038 / +1.042 / +1.594
     - +0.845 / +0.687 / +1.250
     - +0.834 / +0.591 / +1.254
     - +0.842 / +0.649 / +1.242
     - +0.839 / +0.648 / +1.219
   * - delta channels and clamp
     - +1.135
     - +1.480
     - +1.416
     - +1.294
     - +1.286
   * - all ``clk_core`` paths
     - +0.076
     - +0.585
     - +0.506 (lane 2 length decode)
     - +0.565 (tile RAM read, lane 1)
     - +0.153 (code loop, lane 1)
   * - crossings from and into ``clk_core`` (7.692 ns bounds)
     - +2.944 / +2.473
     - +3.081 / +2.576
     - +3.048 / +2.425
     - +2.944 / +2.192
     - +2.944 / +2.207
   * - SDRAM read capture, setup / fast hold
     - +1.381 / +2.168
     - +1.386 / +2.157
     - +1.384 / +2.136
     - +0.917 / +2.307
     - +0.918 / +2.307
   * - ``clk_core`` hold, fast
     - +0.081
     - +0.080
     - +0.102
     - +0.076
     - +0.102
   * - shift hold, fast; links into late leaves
     - +0.081; +0.109
     - +0.080; +0.121
     - +0.101; +0.105
     - +0.076; +0.106
     - +0.101; +0.106
   * - overflow; router markers
     - not run
     - not run
     - 0
     - 0; 0
     - 0; 0

The tile RAM inputs keep over 5.4 ns of setup slack and about +0.10 ns of
hold at the fast corner. The late capture leaves are not clock gates, so
the scan stitching does not keep them apart; the scan links into them (and
into the SDRAM read capture flops) hold by +0.105 ns in shift at the fast
corner at the global route.

With no overflow and the code loop over 0.7 ns at the global route, the
trial went on to the detailed route, which ended with no router marker and
``clk_core`` at +0.565 ns on extracted routes, and to the route fix stage.
That stage still takes 0.4 ns from the code loop. Its hold repair added 6
cells in func and 720 in shift, and its detailed placement and new routes of
the changed nets move cells of the code loop, whose path also carries delay
cells that the tree's shift repair put on nets that were not yet critical
then. The layout's slack is the layout timer's, not sign-off's; the slow
corner's hold on ``disp_clk`` reads -0.54 ns there, as in the release runs,
where sign-off read +0.187 ns.

Lane regions, tried and left out
================================

Free placement puts the code loops of all three lanes near the north-east of
the core, lane 2's about 900 um from its table RAM. We tried regions that
hold each lane's cells in its band, taking a gate into a lane when every
register in its fan-in and fan-out is of that lane (about 9,850 cells a
lane). Placement then missed ``clk_core`` by 2.81 ns on the recovery of the
core reset, whose synthesized buffer tree had to span the bands, and after
the tree the code loop was worse than without regions (+0.119, +0.228 and
+0.235 ns against +0.578, +0.873 and +0.623 ns without them at that point of the trial). The regions are not in the
flow.

What we would change next
=========================

- Keep the code loop out of the route fix's moves: no hold repair of shift
  ends that meet hold but lie within the 0.1 ns margin, and padding of the
  tree's shift hold only on nets that are not near-critical after routing.
- Lane 2's length decode (``window_reg`` to ``length_onehot``, +0.506 ns at
  the global route) and the code loop both start from ``context_reg``, whose
  fan-out repair built as chains of single-strength buffers (four stages and
  1.7 ns after the tree). A tree of proper drive for those nets comes before
  any RTL change.
- Move lane 1's tile RAM clock early with a buffer of its own, since no
  earlier net lies near it.
- Only a timing report of the routed grade that this cannot close would
  justify an RTL change (for example a copy of ``context_reg`` per load
  group), as a patch of the grade on top of the ECO's patch with a fresh plan
  review.

Not run in this trial: the finish stages, fill, GDS, the views and the
sign-off command. The picture runs/pictures/grade_130_cts.png shows the
placement density after the tree.
