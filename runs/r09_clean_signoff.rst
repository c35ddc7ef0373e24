=================================================
r09: whole sign-off from a clean build of 3e14e2a
=================================================

``make signoff`` ran in a fresh clone with an empty build folder. The layout
and views were built from commit e00ff2f, and the sign-off run with
``--record`` started at 3e14e2a, which changed only the testbench, the
verification notes and the pending list. The layout of the clone was the same
file as that of a working build at e00ff2f (equal ``final.def`` and netlist
checksums). The run took the changes that r08 called for:

- In shift, ``disp_clk`` and ``sdram_clk`` only have to settle within the
  scan period. With the tester budget the layout's own timing saw ``disp_clk``
  7 ns late in shift, and that false miss kept hold repair in shift from
  working.
- The test inputs of the clock muxes get a strong buffer at the ``clk_core``
  pad and a second one among the far muxes.
- The inverter of the 16 falling-edge display registers is copied after the
  tree, so that no clock net drives more than 8 pins.
- A soft blockage keeps logic out of the channel between each lane's tile and
  table RAMs, whose mouth had overflowed at global route by up to three
  tracks.
- The whole run leaves out the kit deck's extra rule sets, as a release of a
  design over 10,000 cells does (``make signoff-extra`` runs them).
- The oversize run sends lone tiles under line fetches, for the arbiter's
  write-data count.

Verdict::

    SIGNOFF FAIL hamlet_fbdec (not signed off): 26 passed; failed: drc;
      open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Report lines::

    OPEN  slack        37 of 39 items passed
      fail output_setup/func/fast_1p32V_m40C: -0.20716 ns, clk_pixel to disp_data[0]; 7 of 52 endpoints miss
      fail output_setup/shift/slow_1p08V_125C: -0.80803 ns, high_half_reg[4]/Q to disp_data[4]; 12 of 54 endpoints miss
    OPEN  electrical   13 of 19 items passed
      fail capacitance/func/slow_1p08V_125C: 16 pins over; worst u_pad_sdram_dq_0.u_cell/pad 1.039e+04 fF (at most 1e+04)
    FAIL  drc          3 of 4 items passed
      fail rule/M5Fil.h: 4 of 'Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
      note: not counted: 1146 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)
    PASS  mutants      2 of 2 items passed
    PASS  lvs          26 of 26 items passed
    PASS  ir           2 of 2 items passed   (VDD 0.60%, VSS 1.05%, at most 3%)
    N/A   record       26 figures were written to runs/signoff.csv, not compared

Also passing: lock, design, size, bench, placement, structure, grid, antenna,
parasitics, corners, crossings, coverage, macros, equiv, exceptions,
constrained, clocks, sdc, gatesim, power, routing, rtl and goals. The
runs/signoff.csv of this commit is the one that this run wrote.

The Metal5 coverage miss was found by a drc run of the same GDS beside the
whole run, and its row was added to signoff/pending while the run was going.
The command had read the list at its start, so drc stands as FAIL. The fill's
Metal5 pieces were then made 2.5 um at a 4 um pitch, and the kit's density
deck, run alone on the new GDS, found no window outside its rules (Metal5 at
45.5% over the die). That GDS has not been through a whole run.

The project's own checks after the run: the floorplan check passed, the
four-state check passed on the RTL and, once it read a model of the bond pad,
on the final netlist (72,280 checks). The scan shift check failed on chain 0,
one bit late in 113 of 257 bits: the lockup latch after the display's
falling-edge flops held each bit a cycle more. Stitching was changed to put no
latch there, and on a new placement all four chains shifted with no mismatch.
This layout change has not been through a whole run either.

A drc run of the extra rule sets on the same layout (``signoff-extra``
configuration) found no marker in extra sets 1 to 5, the metal fill rules
included. Set 0, the front-end rules run flat on one thread, had not finished
after 2 hours and was stopped.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - display output setup, fast corner, func (ns)
     - -0.16
     - -0.21
   * - disp_data against the tester budget, slow corner, shift (ns)
     - -0.46
     - -0.81
   * - hold in shift, slow corner (ns)
     - -0.044
     - met
   * - clock pins on one net (limit 8)
     - 16
     - met
   * - exceptions matching a path
     - 13 of 18
     - 18 of 18
   * - mutants caught, fixed draw
     - 25 of 30
     - 26 of 30
   * - Metal2 to Metal5 fill under the filler's width or spacing
     - 957,559 markers
     - 0
   * - cells placed, without fill
     - 79,900
     - 79,900

The shift miss grew although the scan clock reached the display registers
earlier at the clock tree stage: the pixel tree came out one level deeper
(1.0 ns from the clock mux to the register against 0.5 ns in r08), and the
DDR mux of ``disp_data[4]`` drives 262 fF of wire to its pad. The func miss at
the fast corner moved with the routes of the DDR mux outputs. Both stay open
in signoff/pending with their causes.
