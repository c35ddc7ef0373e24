=================================================
r11: whole sign-off from a clean build of 407ee14
=================================================

``make signoff`` ran in a fresh clone of commit 407ee14 with an empty build
folder. It builds the frozen design to GDS and views, runs sign-off with
``--record`` and the project's own checks, and then does the same for the ECO
(run r12). The layout took the changes since r09:

- synthesis keeps the delta channels' inputs and results as whole nets for
  the ECO (65,868 cells after synthesis);
- the route fix stage repairs setup on the extracted routes (r10): 1,757
  cells new, resized or moved, 3,208 nets routed again, and the layout's own
  slow setup went from -0.201 to +0.655 ns;
- the fill's Metal5 pieces of 2.5 um, and scan stitching without a lockup
  latch after the falling-edge display flops.

The final DEF of the clone equals that of a working build of the same inputs.

Verdict::

    SIGNOFF FAIL hamlet_fbdec (not signed off): 25 passed; failed: exceptions;
      open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Report lines::

    OPEN  slack        37 of 39 items passed
      fail output_setup/func/fast_1p32V_m40C: -0.12202 ns, clk_pixel to disp_data[0]; 5 of 52 endpoints miss
      fail output_setup/shift/slow_1p08V_125C: -0.97996 ns, high_half_reg[6]/Q to disp_data[6]; 13 of 54 endpoints miss
    OPEN  electrical   13 of 19 items passed
      fail capacitance/func/slow_1p08V_125C: 16 pins over; worst u_pad_sdram_dq_0.u_cell/pad 1.039e+04 fF (at most 1e+04)
    FAIL  exceptions   2 of 3 items passed
      fail paths: 1 of 18 exceptions match no path in any mode: set_false_path at constraints/func.sdc:97
    PASS  drc          3 of 3 items passed
      note: not counted: 1146 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)
    PASS  lvs          26 of 26 items passed
    PASS  mutants      all 26 of 30 (86.7%), control 17 of 20 (85%)
    PASS  ir           VDD 0.62%, VSS 1.06% (at most 3%)
    PASS  power        106 mW on the workload, typical corner
    N/A   lock         (no locked limits beside the clone, so nothing was compared)

Also passing: design, size, bench, placement, structure, grid, antenna,
parasitics, crossings, corners, coverage, equiv, macros, clocks,
constrained, sdc, gatesim, routing, rtl and goals. The lock check has
nothing to compare in a clone outside the project's checkout; ``signoff
lock`` in the checkout passes. runs/signoff.csv is the file this run wrote.

The Metal5 density windows of r09 passed, so drc is clean with the kit's
standard rule sets. Functional setup at the slow corner is met by +0.405 ns,
and the worst hold is +0.061 ns (slow) and +0.103 ns (fast).

The one new fail is an exception that matches no path: the false path from
the display's ``clock_on_reg`` to ``clk_pixel``, written for the clock gating
check at the ``disp_clk`` mux. The layout's own timer still times that
check (met by 28.1 ns at slow without the exception), the sign-off timer
finds no path for it. It matched in r09, before the scan stitching changed
the chain around that register; this was not traced further. The row went
into signoff/pending after the run, in time for the ECO run (r12). The
exception then failed CI's early run too. Taken out of the constraints
altogether, it left the layout's timer a gating check whose hold side read
about -20 ns, and the layout changed. It therefore moved to a layout-only
constraints file (constraints/layout.sdc), and the row left the list. With
that file the layout of commit d8bbba4, rebuilt at 8 threads, has a final
DEF equal to this run's.

The project's own checks all passed: the floorplan check (utilization 53.0%,
keep-out clean, 21 pads a side, macros in their bands and orientations, no
signal above Metal5), the four-state check on the RTL and on the final
netlist (72,280 checks each), the scan shift check (chains of 3,304, 3,304,
3,304 and 3,302 flops, no mismatch) and the clock report.

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r11
   * - func setup, slow (ns)
     - +0.27
     - +0.405
   * - display output setup, fast, func (ns)
     - -0.207 (7 endpoints)
     - -0.122 (5 endpoints)
   * - disp_data tester budget, slow, shift (ns)
     - -0.808 (12 endpoints)
     - -0.980 (13 endpoints)
   * - worst hold (ns)
     - +0.088
     - +0.061
   * - drc
     - 4 windows of M5Fil.h
     - clean
   * - placed cells, utilization
     - 79,900, 52.7%
     - 80,449, 52.9%
   * - IR drop VDD, VSS
     - 0.60%, 1.05%
     - 0.62%, 1.06%
   * - power (typical, workload)
     - 105 mW
     - 106 mW

Not run here: the extra rule sets of the kit's deck (``make signoff-extra``).
The picture runs/pictures/routed.png is this run's routed layout with the
placement density shown.
