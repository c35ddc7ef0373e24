=========================
hamlet-fbdec integration
=========================

hamlet-fbdec is delivered as one flat die, ``hamlet_fbdec``, with its own pad
ring of 84 pads, 21 a side, and a seal ring. These notes are for the board and
package team and for whoever takes the hand-off views into a system model. The
ports, the pad order, the board budgets and the register map are in the
interface document (hamlet-fbdec interface, sections Ports, Pad order and
Register ring); they are not repeated here.

Hand-off views
==============

Both databases are handed over with the same views under the same file
names. ``make views`` writes those of the frozen design of release 1.0 to
build/layout/views, and ``make eco-views`` those of the ECO database, with
the saturating deltas and the repairs of the released RTL, to
build/eco/layout/views. Both targets depend through make on the routed
database, its GDS and the synthesized netlist, so they run from a clean
checkout. Nothing in build/ is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - GDS with seal ring and fill (the flow's final.gds)
     - hamlet_fbdec.gds
   * - routed netlist, fill cells left out
     - hamlet_fbdec.v
   * - synthesized netlist (for the ECO database, that of its patched RTL)
     - hamlet_fbdec_synth.v
   * - LEF abstract
     - hamlet_fbdec.lef
   * - Liberty timing model of the functional mode
     - hamlet_fbdec_slow.lib, hamlet_fbdec_typ.lib, hamlet_fbdec_fast.lib
   * - SPEF
     - hamlet_fbdec_slow.spef, hamlet_fbdec_typ.spef, hamlet_fbdec_fast.spef
   * - SDC of the functional mode and of scan shift
     - hamlet_fbdec_func.sdc, hamlet_fbdec_shift.sdc

The Liberty views are written one corner to a session, from the functional
constraints without the board's driving cells, so the fast view keeps the
fast clock-to-output delays. The kit's extraction rules have one nominal
model, so the three SPEF files hold the same parasitics. Sign-off scales them
by 1.12 and 0.88 for the slow and fast corners.

The SDC views are the sign-off constraints of each mode with the board file
read in and ``::clock_tree_built`` set, so that a timer takes the clocks as
propagated, as sign-off does. They name cells and pins inside the block and
serve a timer that reads the routed netlist with its SPEF. A system model
built on the Liberty view takes the port budgets from the interface document
(hamlet-fbdec interface, section Ports) instead.

The frozen design's views were built with these targets in the release
sign-off run r20 of the release commit, and the ECO database's in run r31,
each on its routed database, GDS and synthesized netlist.

Readback of the views
---------------------

``make check-views`` and ``make check-eco-views`` read every Liberty view
back with the open timer (scripts/check_views.tcl), in two sessions a corner.
The netlist session reads the routed netlist with the SPEF of that corner and
the functional SDC view. The view session links the Liberty view as the only
cell of a wrapper with the block's ports, and gives it the clocks at their
ports, the board file's drivers, loads and derates, and the display's
port-level multicycle paths. Both sessions then take the same arcs at twelve
ports of the four interfaces:

- setup and hold of an input (``host_data[0]``, ``host_valid``,
  ``sdram_dq[0]``, ``ring_in``) against the clock at its own pin
- the latest and earliest clock-to-output of an output (``host_ready``,
  ``sdram_a[0]``, ``sdram_ras_n``, ``disp_data[0]``, ``disp_de``,
  ``ring_out``), from ``clk_pixel`` for the display
- the early and late delay of the forwarded clocks ``sdram_clk`` and
  ``disp_clk``

The check fails when a view can't be read, an arc is missing in either
session, or a view's arc differs from the netlist's by more than 0.2 ns. That
tolerance lies below the smallest setup uncertainty of the constraints
(0.261 ns on ``clk_core``), which an integrator's timing carries anyway.

``make readback-table FROZEN_RUN=NAME ECO_RUN=NAME`` writes the table below
(scripts/readback_table.py) from the last readback of both databases.

.. include:: view_readback.rst

On the frozen database (runs r20 and r30) and the ECO database (run r31)
every view passes at every corner. The views'
delay arcs lie about 0.03 ns above the netlist's, the setup of their inputs
0.13 ns above, their display outputs up to 0.16 ns above and the late
``disp_clk`` delay up to 0.18 ns above, so the views are slightly
pessimistic throughout. Twelve of the 72 signal ports are
sampled, and the scan shift mode has no Liberty view to read back. The
netlist session reads the nominal SPEF of the views, not sign-off's scaled
extraction, so its figures are not the slacks of the pad list below.

Seen to fail: with the first clock-to-output table of ``host_ready`` in a
copy of the frozen slow view raised by 0.5 ns, the check read 8.389 ns
against the netlist's 7.937 ns, 0.452 ns apart, and exited 1. A copy of the
slow view cut short in the middle stopped the view session at the Liberty
reader, also with exit 1.

LEF abstract
------------

The abstract is the whole 2,820 um die, with each pad's 70 um bond pad as its
pin, 70 um in from the die edge. We counted its pins by side and layer in the
views of r11 and r12, which are the same file, with a one-off count of its PIN
and RECT lines that is not a project check:

.. list-table::
   :header-rows: 1

   * - side
     - signal pins (Metal5)
     - supply pins (TopMetal2)
   * - west
     - 19
     - 2
   * - south
     - 18
     - 3
   * - east
     - 17
     - 4
   * - north
     - 18
     - 3

These are the 72 signal and 12 supply pads of the pad order, each on its own
side. The supply nets are one pin each (``VDD``, ``VSS``, ``IOVDD``,
``IOVSS``) with a port on every pad of that net:

.. code-block:: text

   MACRO hamlet_fbdec
     CLASS BLOCK ;
     SIZE 2820 BY 2820 ;
     PIN clk_core
       DIRECTION INPUT ;
       PORT
         LAYER Metal5 ;
           RECT  1469 2680 1539 2750 ;
     ...
     OBS
       LAYER Metal1 ;
        RECT  0 0 2820 2820 ;
       ...
       LAYER Metal5 ;
        RECT  70 70 2750 2750 ;
       LAYER TopMetal1 ;
        RECT  0 0 2820 2820 ;
       LAYER TopMetal2 ;
        RECT  0 0 2820 2820 ;

The obstruction covers the die on every layer, Metal5 inside the seal ring
frame and the others to the edge. Nothing can be routed over the die, which
suits a die placed in a package, but the abstract therefore does not show the
north-east keep-out: it is read from the floorplan (hamlet-fbdec
specification, section Floorplan). Metal5 is the top signal layer of the
routing and carries the signal pins, and TopMetal2 carries the supply pins.
No picture of the abstract was made.

Pad list
--------

The pad list is generated by ``make pad-list FROZEN_RUN=NAME ECO_RUN=NAME``
(scripts/pad_list.py) from the routed DEF and the sign-off command's own
reports of both databases, so that it is refreshed from the release run. Its
board figures are the constraints of each mode as the sign-off timer read
them, which equal the interface document's budgets, and its slacks are the
worst that the same reports give each pad at the slow and fast corners, as
setup / hold (a dash where the pad has no check of that kind). The generator
stops when a report is missing or a timed pad has no slack line. Seen to
fail: with the slack lines of ``host_ready`` taken out of a copy of the r11
functional slow report, it stopped with "no slack line for host_ready", and
also on a missing shift report and on a slack line with an extra field. The
typical corner is left out of the list, and its slacks are in the same
reports.

.. include:: pad_list.rst

Board
=====

- Every output drives the specification's 10 pF. The sdram_dq pads carry
  that load plus their own 0.39 pF, which lies 3.9% beyond the end of their
  delay tables, so their output delays at 10 pF are an extrapolation.
- ``sdram_clk`` is the ``clk_sdram`` pad's clock sent straight out through an
  output pad ahead of the clock tree. The read capture flops sit on two late
  leaves, 2.81 and 3.32 ns over the ``clk_sdram`` mean of 2.30 ns in the
  layout's own estimate (layout of run r20).
- ``disp_clk`` is ``clk_pixel`` through a delay line of 12 long, one medium
  and one short delay cell, and every display output, ``disp_clk`` included,
  leaves through a select mux and a DDR mux beside its pad and the same pad
  type. Sign-off reads the panel window met at every corner, with +0.172 ns
  of setup at the fast corner and +0.187 ns of hold at the slow corner on
  the frozen design (run r20), and +0.157 ns and +0.062 ns on the ECO
  database (run r31). That is the board's whole margin beyond the
  specification's 1.5 ns setup and hold, so board skew between ``disp_clk``
  and the data must stay within it.
- ``test_mode`` and ``scan_en`` must be tied low on the board. In test mode
  ``host_data[3:0]`` are the scan inputs and ``disp_data[3:0]`` the scan
  outputs of the four chains, every domain runs on ``clk_core``, and
  ``disp_clk`` follows it.
- Chip select and clock enable of the SDRAM are tied on the board.

Power
=====

The core is fed only from the two VDD and two VSS pads, through a TopMetal1
and TopMetal2 ring and straps, with Metal5 straps over every SRAM. The ECO
database and the 130 MHz grade also have Metal5 straps over the cell rows,
on their followpins (specification, section Power grid). The static drop
passed sign-off's 3% limit on both rails at the workload's power, with
1.05% (12.6 mV) on the worse rail at 105 mW on the frozen design (run r20)
and 1.08% (13.0 mV) at 106 mW on the ECO database (run r31). The IO supplies IOVDD and IOVSS are joined by pad abutment.

Known faults of release 1.0
===========================

Both databases of release 1.0 (commit 651a0fa) carry the faults below. The
ECO database built afresh after it and the 130 MHz grade carry the repairs
(README, section Status, and the specification).

- SDRAM read data are taken one edge late, so every word read is the next
  column's. Each pixel of a delta tile's reference, of a hold slot copy and
  of a displayed line is its right neighbour, and the last pixel of a
  32-word burst is the undriven bus. A board with a CAS latency 3 part shows
  every delta tile, held tile and displayed line shifted by one pixel.
- A tile whose payload runs out on a window that matches no length, with
  fewer than 12 bits left, sets ``tile_error`` instead of ``tile_short``. Its
  pixels are the same in both cases.
- After an SDRAM reset, a unit can start before the SDRAM initialization
  ends, with the fetch line checked against its window about 100 us before
  its first burst. With ``GUARD`` at its reset value of 12 the window covers
  that at three lanes, so keep ``GUARD`` at 12 or more while scan-out runs.
- A reset of one domain clears flops of the running domains at a random
  point of their clock. Rarely, a soft reset of one domain can leave the
  stream stopped (until an SDRAM or full reset), send a burst to the wrong
  place, take a byte made of two FIFO words or count an event that never
  happened. ``rst_n``, which resets every domain together, is safe, and a
  driver should use it rather than a soft reset of one domain.
- A host reset first seen by the stream parser in the cycle in which it
  dispatches a tile leaves that tile's position busy, and the stream stops
  with ``host_ready`` low at the next tile for that position. A tile whose
  header was decoded and which waits for a busy position is dropped at a
  host reset with ``core_dropped`` set, instead of being completed with zero
  bytes. A core, SDRAM or full reset clears a busy position.
- A host reset sets ``core_dropped`` for a tile whose last payload byte the
  parser takes in the cycle in which it sees the reset, although that tile
  is written whole. A tile resent for it is written again with the same
  content.
- A host reset discards, without setting ``core_dropped``, up to nine bytes
  that the bus has taken: eight in the host FIFO and one in the parser's
  input register. The interface of release 1.0 states that a tile is
  accepted once its header has been taken from the bus and that
  ``core_dropped`` is set if a packet was cut, which the release does not
  meet, so a driver written to that text resends nothing. After any host
  reset a driver must resend every
  packet that had a byte among the last nine bytes that the bus took before
  the reset, a tile as an intra tile of the whole position (a resent delta
  tile would apply its delta twice) and a table packet whole, before any tile
  that needs it.
- The core grid has no Metal5 straps over the cell rows, where the
  requirements put it on Metal5 and the two top metals. The followpins join
  the TopMetal1 straps by stacked vias, and the static drop is 1.05%, so no
  electrical cost was found.

What is not signed off
======================

The design is not signed off. The open items, each with its figure, are in
signoff/pending, and the README lists them.

Two databases are handed over. The frozen one of release 1.0 is built by
``make gds views`` into build/layout and read back by ``make check-views``.
The ECO database (saturating deltas and the repairs, specification sections
ECO and Repairs after release 1.0) is synthesized and laid out afresh by
``make eco eco-views`` into build/eco/layout and read back by
``make check-eco-views``, with its netlist, GDS, LEF, Liberty, SPEF and SDC
in the same places. Its die, pad ring, pins, macros and floorplan are those
of the frozen database, and its cells are placed anew. The ECO database of
release 1.0, made on the frozen routed database, is built at the release
commit by ``make check-release``. The open items of each database are in
signoff/pending.
