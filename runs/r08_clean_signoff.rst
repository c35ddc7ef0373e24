=====================================
r08: whole sign-off from a clean build
=====================================

``make signoff`` ran in a fresh clone of commit e9893c6 with an empty build
folder: synthesis, every layout stage, GDS with seal ring and fill, the views
of the three corners, and the whole sign-off run with ``--record``. The run
took the changes that r07 called for:

- Display outputs: each half is loaded on the edge that turns its DDR mux
  input away, the scan outputs enter ahead of the DDR muxes, and the
  ``disp_clk`` chain has 13 cells. The port checks at ``disp_clk`` replace
  the delay-line bounds.
- Hold is repaired in shift as well as in func, at the clock tree and at
  global route.
- The supply pad feeds are 28 um wide, under the 30 um above which the top
  metals need slits.
- Inside the pad ring Metal2 to Metal5 get a fill of square pieces on a grid
  after the kit's fill.
- The table RAMs stand 120 um east of the tile RAMs. At 80 um three builds of
  the new netlist overflowed by one to nine vertical tracks beside lane 1's
  tile RAM, and Metal2 now keeps 0.30 of its tracks in global route.

A trial with the bond pads 10 um off their pad cells and a bridge over the gap
(for the back-end rule Pad.fR) was dropped: extraction for the views found
every signal pad net open (RCX-0570, RCX-0577), with the bridge as special
wiring, as regular wiring and only in the GDS.

Report lines::

    PASS  structure    7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    FAIL  slack        34 of 40 items passed
      fail output_setup/func/fast_1p32V_m40C: -0.15741 ns, clk_pixel to disp_data[0]; 8 of 52 endpoints miss
      fail output_setup/shift/slow_1p08V_125C: -0.45805 ns, u_scanout.u_display.high_half_reg[4] to disp_data[4]
      fail hold/shift/slow_1p08V_125C: -0.044147 ns; 3 of 13768 endpoints miss
    FAIL  electrical   7 of 19 items passed
      fail fanout/func/slow_1p08V_125C: 1 pins over; worst _056712_/Y 16 (at most 8)
    FAIL  exceptions   2 of 3 items passed
      fail paths: 5 of 18 exceptions match no path in any mode
    FAIL  constrained  17 of 19 items passed
      fail output_delay/shift: 2 outputs have no set_output_delay: disp_clk, sdram_clk
    FAIL  clocks       16 of 18 items passed
      fail pending/slew/*: nothing fails under the pending row
    OPEN  mutants      1 of 2 items passed
      fail all: 83.333 % (at least 85), 25 of 30 caught

Also passing: lock, design, size, bench, placement, grid, antenna,
parasitics, corners, coverage, macros, sdc and power. The clocks check failed
only on its two pending rows, whose slew and port skew misses are gone. The
density deck found no window outside its rules (Metal2 46%, Metal3 51%,
Metal4 50%, Metal5 46% over the die).

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - display output setup, fast corner (ns)
     - -1.15
     - -0.16
   * - display output setup, typical corner (ns)
     - -0.62
     - met
   * - hold in shift, slow corner (ns)
     - -2.97
     - -0.044
   * - clock slew at a synchronizer clock pin (ps, limit 150)
     - 167
     - met
   * - clk_scan port skew (ns, limit 1.5)
     - 1.85
     - met
   * - Metal2 to Metal5 density windows outside the rule
     - 49, and Metal2 global 33%
     - 0, Metal2 global 46%
   * - mutants caught
     - 21 of 30
     - 25 of 30
   * - cells after routing
     - 78,089
     - see the run table

New misses: the clock inverter of the 16 falling-edge display registers drives
16 pins against the fanout limit of 8, the five display exceptions matched no
path by the exceptions check's count, and the forwarded clocks had no output
delay in shift. The fanout miss stands in signoff/pending. The exceptions were
written again from the ``clk_pixel`` port and from the display registers, and
the forwarded clocks got the tester budget in shift. An early run on the
placed layout then passed exceptions (3 of 3), constrained (19 of 19) and sdc;
no whole run has been made with those constraints.
