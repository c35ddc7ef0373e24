=========================================
r12: the saturating-delta ECO, signed off
=========================================

The second half of ``make signoff`` in the clone of r11 (commit 407ee14)
applied the patch in eco/ to a copy of the RTL, testbench and interface notes,
synthesized that copy (66,027 cells, against 65,868 frozen), and ran
flow/eco.tcl on r11's routed database. The script added 144 cells (per
channel two sign gates, a mux for every bit and an OR and an AND for every bit
below the top) and moved the 48 loads of the delta results to the clamped
nets. It locked every other cell while the new ones were legalized, routed
again only the nets that lost or gained pins, and put the filler cells back.
The finish, GDS and views then ran on the ECO's folder, and sign-off ran with
the ECO's own configuration (same limits, a frozen table against r11's DEF).

The flow's own timing of the clamp, at the slow corner after routing, first
missed by 0.14 ns with an AND-OR form in which the adder's late top bit went
through a gate of fanout six before each bit's gate. The form kept lets that
bit drive only mux selects, and the layout's timer then read +0.18 ns on the
same path (trial database, the same as this run's).

Verdict::

    SIGNOFF OPEN hamlet_fbdec_eco (not signed off): 26 passed;
      open: slack, electrical, exceptions; not applicable: lock, rebuilt, levels, faults, record

Report lines::

    PASS  frozen       6 of 6 items passed (ports, pins, pin_order, outline, clock_tree, placement: 0 changes)
      figures: cells_added 144, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 445
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        18 of 18 items passed (patched testbench on the patched RTL)
    PASS  mutants      all 26 of 30 (86.7%), control 17 of 20 (85%)
    OPEN  slack        37 of 39 items passed
      fail output_setup/func/fast_1p32V_m40C: -0.12203 ns, clk_pixel to disp_data[0]; 5 of 52 endpoints miss
      fail output_setup/shift/slow_1p08V_125C: -0.97998 ns, high_half_reg[6]/Q to disp_data[6]; 13 of 54 endpoints miss
    OPEN  electrical   13 of 19 items passed (the 16 sdram_dq pads at 10.39 pF)
    OPEN  exceptions   2 of 3 items passed (the clock_on_reg false path, listed after r11)
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed

Also passing: design, size, placement, structure, grid, antenna, parasitics,
crossings, corners, coverage, macros, clocks, constrained, sdc, gatesim,
power, routing, ir and goals. Every item that failed was already listed for
the frozen design, and its ECO row was in signoff/pending when the run began.

The project's own checks on the ECO all passed: the instance count (192
changed, 0.238% of the 79,720 instances of the start layout without filler
cells, none moved or removed), the scan shift check on the ECO netlist, the
four-state check on the ECO netlist (72,280 checks) and the clock report. The
equivalence tool proved the ECO's layout netlist equal to the netlist
synthesized from the patched RTL in 9 s (``make equivalence-eco``, run on a
working build whose ECO DEF and patched netlist equal this run's files; the
clone's commit predates that target).

.. list-table::
   :header-rows: 1

   * - figure
     - r11 frozen
     - r12 ECO
   * - func setup, slow (ns)
     - +0.405
     - +0.032
   * - worst hold (ns)
     - +0.061
     - +0.061
   * - display output setup, fast, func (ns)
     - -0.122
     - -0.122
   * - disp_data tester budget, slow, shift (ns)
     - -0.980
     - -0.980
   * - placed cells, utilization
     - 80,449, 52.9%
     - 80,593, 53.0%
   * - cells after synthesis
     - 65,868
     - 66,027
   * - power (typical, workload)
     - 106.0 mW
     - 106.0 mW
   * - IR drop VDD, VSS
     - 0.62%, 1.06%
     - 0.62%, 1.06%

The ECO's slow setup margin is small: the clamp path into lane 2's
``pixel_color`` register carries two weak cells of the frozen layout (a
``sg13g2_buf_1`` and an ``sg13g2_inv_1`` on long wires, 0.76 and 1.09 ns),
which the script leaves as they are, since resizing them would move
neighbours of the start layout.

After this run the clock_on_reg false path moved from the sign-off
constraints to the layout's own (it also failed CI's early run), so the
exceptions row left the pending list. The ECO of commit d8bbba4, made from the
rebuilt layout, has a final DEF equal to this run's. Neither database has
been through a whole sign-off run since.
