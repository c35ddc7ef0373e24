====================================
r05: global route without overflow
====================================

The first global route on the clock tree database of r04 (committed
placement, adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4
and Metal5) ended with 621 tracks of overflow, almost all vertical::

    Metal2          401096        118508           29.55%             0 /  4 / 576
    Metal4          981091        206162           21.01%             0 /  2 / 43
    Total          3555379        699112           19.66%             2 /  6 / 621
    [INFO GRT-9011] Tightest area (374.4, 1627.2) (403.2, 1656.0) um: 95% of what detailed routing can fill

Binned by 100 um, the congestion report put 266 tracks in the 40 um channel
between the lane 1 tile RAM and table RAM (x 1254 to 1295 um) and 345 in the
west channel beside the lane 1 tile RAM (x 350 to 470 um). Nothing else
exceeded 20. The nets in both places cross the lane bands north to south
(``u_lane[1]`` read data to gates in the lane 0 band, ``u_lane[0]`` write data
to the lane 1 band, ``u_parser`` payload and clock leaves). Over a RAM only
Metal5 carries signals and it runs east to west, so such a net must pass a
channel, and only Metal2 and Metal4 run north to south there. Metal2 was 30%
used over the die, so its 0.65 reserve for pin access cost capacity mostly in
the channels, where there are no cells and no pins. The cross-band traffic
itself comes from the placer, which spreads lane logic over the neighbouring
bands.

Changes, each judged at global route (2 to 7 s here, far below the 54 s
expected):

* Each lane's table RAM is placed one halo further east (flow/macros.tcl), so
  that the channel between the two RAMs of a band is 80 um, a halo for each
  RAM. At 40 um it overflowed on every setting tried.
* Soft placement blockages fill the west channel beside each tile RAM
  (flow/place.tcl). The logic placed there had its own short nets across the
  bus traffic. The read capture flops stayed 46 to 54 um from their pads.
* The placement blockage reaches 10 um past the keep-out's routing blockage
  (keepout_margin in flow/settings.tcl). A gcell at its south-west corner had
  a capacity of 2 and three nets from cells that abutted it.
* The adjustments are 0.35 on Metal2 and 0.10 on Metal4 (flow/route.tcl),
  with 0.5 on Metal3 and 0.15 on Metal5 unchanged.

Overflow in tracks after each step. Runs 1 and 2 are on the r04 tree of the
committed placement, run 3 on the tree after the channel and blockage changes,
and run 4 on the final tree with the keep-out margin, with the stage's own
global route (flow/route.tcl).

.. list-table::
   :header-rows: 1

   * - run
     - Metal2
     - Metal3
     - Metal4
     - total
     - where
   * - 1: committed, 0.65 / 0.15
     - 576
     - 2
     - 43
     - 621
     - lane 1 RAM channel, west channel
   * - 2: committed, 0.45 / 0.15
     - 1
     - 0
     - 4
     - 5
     - lane 1 RAM channel
   * - 3: 80 um channel, west blockage, 0.65 / 0.15
     - 213
     - 0
     - 8
     - 221
     - lane 1 RAM channel
   * - 3: same, 0.35 / 0.10
     - 0
     - 0
     - 1
     - 1
     - keep-out corner
   * - 4: with keep-out margin, 0.65 / 0.15
     - 104
     - 1
     - 12
     - 117
     - lane 1 RAM channel
   * - 4: with keep-out margin, 0.35 / 0.10
     - 0
     - 0
     - 0
     - 0
     - none

The last line is also what flow/route.tcl printed (``Global route overflow:
0``, 17.26% of the resources used). Metal2 0.45, 0.40 and Metal4 0.10 were
tried on runs 2 and 3 on the way down; the residue was 1 to 22 tracks, always
in the lane 1 channel until it was widened. A congestion limit of 100 rounds
changed nothing.

``make check-floorplan`` passed every item on the final placement, with
band densities of 53.4, 50.2 and 50.6% and the keep-out free of cells.

The synthesized netlist changed between run 2 and run 3 (see r04), so part of
the fall from 621 to 117 at the old adjustments may come from the netlist.
Not tried: keeping each lane's logic in its band with regions, which would
remove the cross-band traffic at its source. Detailed routing with 0.35 on
Metal2 took 12 s (r06), so the smaller reserve did not slow it here.
