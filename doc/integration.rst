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

Every view is built from a clean checkout by make. Nothing in build/ is
committed.

.. list-table::
   :header-rows: 1

   * - view
     - make target
     - file
   * - GDS with seal ring and fill
     - ``make gds``
     - build/layout/final.gds
   * - routed netlist (fill cells left out)
     - ``make gds``
     - build/layout/final.v
   * - LEF abstract, Liberty for slow, typical and fast, SPEF, netlist and
       SDC as written by the layout
     - ``make views``
     - build/layout/views/
   * - synthesized netlist
     - ``make synth``
     - build/synth/hamlet_fbdec.v

The views of the layout of run r06 were built by ``make views``. The Liberty
views are written one corner to a session, from an SDC without
the driving cells of the slow library, so the fast view keeps the fast
clock-to-output delays. The kit's extraction rules have one nominal model, so
the three SPEF files hold the same parasitics; sign-off scales them by 1.12
and 0.88 for the slow and fast corners.

Board
=====

- Every output drives the specification's 10 pF. The sdram_dq pads carry
  that load plus their own 0.39 pF, which lies 3.9% beyond the end of their
  delay tables, so their output delays at 10 pF are an extrapolation.
- ``sdram_clk`` is the ``clk_sdram`` pad's clock sent straight out through an
  output pad ahead of the clock tree. The read capture flops sit on a late
  leaf of about 2.85 ns at the slow corner (run r04).
- ``disp_clk`` is ``clk_pixel`` through a delay line of 13 delay cells, and
  data and clock leave through the same mux and pad type. The falling
  ``disp_clk`` edge keeps a miss of a few tenths of a nanosecond against the
  panel's 1.5 ns setup at the fast corner or hold at the slow corner (run
  r08), so the panel link has slightly less margin than the specification
  asks for.
- ``test_mode`` and ``scan_en`` must be tied low on the board. In test mode
  ``host_data[3:0]`` are the scan inputs and ``disp_data[3:0]`` the scan
  outputs of the four chains, and every domain runs on ``clk_core``.
- Chip select and clock enable of the SDRAM are tied on the board.

Power
=====

The core is fed only from the two VDD and two VSS pads, through a TopMetal1
and TopMetal2 ring and straps, with Metal5 straps over every SRAM. The static
drop passed sign-off's 3% limit on both rails at the workload's power (run
r07). The IO supplies IOVDD and IOVSS are joined by pad abutment.

What is not signed off
======================

The design is not signed off. The open items, each with its figure, are in
signoff/pending, and the README lists them.

Two databases are handed over. The frozen one is built by ``make gds views``
into build/layout. The ECO one (saturating deltas, specification section ECO)
is made from it by ``make eco eco-views`` into build/eco/layout, with its
netlist, GDS, LEF, Liberty, SPEF and SDC in the same places. Its pins, pads,
macros, clock tree and the placement of every cell are those of the frozen
database, so the views differ only inside the lanes' delta logic. It keeps
the same open items.
