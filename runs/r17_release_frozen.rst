=================================================
r17: release 1.0, whole sign-off of the frozen design
=================================================

``make signoff-frozen`` ran in a fresh clone of commit b7ae8b1 with an empty
build folder, 12 sign-off cores and 8 layout threads. It built the frozen
design from synthesis to a routed, filled GDS with seal ring and its views,
ran the whole sign-off with ``--record``, and then the project's own checks.
The run took 97 minutes. The final DEF equals that of trial E of run r15.

Between this clone and the release commit 651a0fa only the ECO script, the
testbench (the new test_mode run), the bench list in design.json and
documents changed. None of them is an input of the frozen layout, so the
release commit rebuilds this database unchanged. The bench, coverage and
mutants and gate-level checks were run again on the release commit (below),
since the testbench is theirs.

Verdict::

    SIGNOFF FAIL hamlet_fbdec (not signed off): 27 passed; failed: mutants; open: electrical;
      not applicable: frozen, rebuilt, levels, faults, record

Report lines::

    OPEN  electrical   13 of 19 items passed
      fail capacitance/func/slow_1p08V_125C: 16 pins over; worst u_pad_sdram_dq_0.u_cell/pad 1.039e+04 fF (at most 1e+04)
    FAIL  mutants      1 of 2 items passed
      fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
      note: survivor 24 (all): rtl/pad_in.sv:14: u_pad_test_mode.pad stuck at 0 at pin pad of u_pad_test_mode.u_cell
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
      note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          26 of 26 items passed
    PASS  ir           2 of 2 items passed
    PASS  lock         2 of 2 items passed

Also passing: design, size, bench, placement, structure, grid, antenna,
parasitics, crossings, coverage, corners, macros, equiv, exceptions, clocks,
constrained, sdc, gatesim, power, routing and rtl.

The one failure came from the changed RTL. The mutants are drawn from the
design, and the new display stage brought a new draw, in which the
test_mode input pad read as 0 survived: no testbench run drove test mode.
The test_mode run catches it. Its first form failed the gate-level
simulation of the routed netlists (run r18), and was corrected. Sign-off of
the release commit 651a0fa on this database with ``--only
lock,design,bench,coverage,mutants,gatesim`` gave::

    PASS  bench        19 of 19 items passed (twelve runs, 41 s in all)
    PASS  coverage     3 of 3 items passed (lines 99.5%, branches 99.1%)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed (26 of 30, 86.7%; control 17 of 20, 85%)

The electrical item is the listed sdram_dq pad load (run r13).

The project's own checks all passed: the floorplan check (the locked
2,820 um die, utilization 52.9% at placement, keep-out clean, 21 pads a
side, chains of 3,304, 3,304, 3,304 and 3,301 flops), the four-state check
on the RTL and on the final netlist (72,280 checks each), the scan shift
check (4 chains, 7 lockup latches, no mismatch), the clock report, the
readback of the views (every arc within 0.2 ns at all three corners) and the
equivalence proof of the synthesized netlist against the RTL (15 jobs, all
equivalent). The make target still exits 1 on the verdict.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r11
     - r17
   * - func setup, slow / typical / fast (ns)
     - +0.405 / met / -0.122
     - +0.597 / +1.511 / +0.172
   * - func hold, slow / typical / fast (ns)
     - +0.061 / met / met
     - +0.187 / +0.218 / +0.056
   * - shift setup and hold, worst (ns)
     - -0.980 setup (slow)
     - +7.904 setup (slow), +0.082 hold (fast)
   * - exceptions
     - 18, one matching no path
     - 17
   * - cells after synthesis
     - 65,868
     - 64,710
   * - placed cells, utilization (sign-off)
     - 80,449
     - 77,251, 52.2%
   * - wire length
     - 4.96 m
     - 5.18 m
   * - IR drop, worst rail
     - 1.06%
     - 1.05% (12.6 mV)
   * - power (typical, workload)
     - 106 mW
     - 105 mW
   * - DRC markers, router markers
     - 0, 0
     - 0, 0

Not run in the whole sign-off: the extra rule sets of the kit's deck. They
ran in the background on this GDS with ``make signoff-extra``
(started with the whole run, it had not finished after 2 hours 40 minutes, and it still had not finished after 3 hours 20 minutes, when the release was recorded). The picture runs/pictures/routed.png is this run's routed
layout with the placement density shown.
