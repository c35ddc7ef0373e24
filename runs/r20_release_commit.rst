==============================================================
r20: release 1.0, whole sign-off of the release commit itself
==============================================================

Runs r17, r18 and r19 ran from commits whose flow inputs equal those of
release 1.0, but none from the release commit 651a0fa itself. So ``make
signoff`` ran once more in a fresh clone checked out at commit 651a0fa
(release 1.0), with an empty build folder, 12 sign-off cores and 8 layout
threads. It synthesized the RTL, laid out the frozen design to a routed,
filled GDS with seal ring, wrote its views, ran the whole sign-off with
``--record`` and the project's own checks, and then did the same for the ECO
from the frozen routed database. The whole target took 3 hours 25 minutes
(peak memory 14.2 GB) and exited 0. It ran 35 minutes longer than r19
because the CI check below shared the machine during its first half hour.

Verdicts::

    SIGNOFF OPEN hamlet_fbdec (not signed off): 28 passed; open: electrical;
      not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN hamlet_fbdec_eco (not signed off): 29 passed; open: electrical;
      not applicable: rebuilt, levels, faults, record

Report lines of the one item that is not PASS, the same in both::

    OPEN  electrical   13 of 19 items passed, 286 s
      fail capacitance/func/slow_1p08V_125C: 16 pins over; worst u_pad_sdram_dq_0.u_cell/pad
           1.039e+04 fF (at most 1e+04)

This is the sdram_dq pad load of signoff/pending, which no pad of the kit can
pass at the specified 10 pF board load (run r13). Every other check of the
command passed on both databases.

Same databases as r19
=====================

The final DEF of the frozen design and that of the ECO have the same
checksums as those of r19 (and so of r17 and r18). KLayout's layout
comparison (strmcmp) found both GDS files equal to r19's and tells the
frozen GDS from the ECO's. The figures that ``--record`` wrote equal those
already in runs/signoff.csv, which therefore did not change. The pad list and
the view readback table in doc/ were generated again from this run's reports
and views. Only their run names changed.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - frozen design
     - ECO
   * - func setup, slow / typical / fast (ns)
     - +0.597 / +1.511 / +0.172
     - +0.597 / +1.511 / +0.172
   * - func hold, slow / typical / fast (ns)
     - +0.187 / +0.218 / +0.056
     - +0.187 / +0.218 / +0.056
   * - shift setup, slow (ns); shift hold, fast (ns)
     - +7.904; +0.082
     - +7.904; +0.082
   * - cells after synthesis, placed
     - 64,710, 77,251
     - 64,654, 77,415
   * - IR drop, worst rail; power (typical, workload)
     - 1.05% (12.6 mV); 105.0 mW
     - 1.05% (12.6 mV); 105.1 mW
   * - mutants; control draw
     - 26 of 30 (86.7%); 17 of 20 (85%)
     - 26 of 30 (86.7%); 17 of 20 (85%)
   * - coverage, lines and branches
     - 99.5%, 99.1%
     - 99.5%, 99.1%

The project's own checks all passed, with the figures of r19. Frozen design:
the floorplan check (the locked 2,820 um die, 52.9% utilization at
placement, keep-out clean, 21 pads a side, chains of 3,304, 3,304, 3,304 and
3,301 flops), the four-state check (72,280 checks on the RTL and on the
routed netlist), the scan shift check (4 chains, 7 lockup latches, no
mismatch), the clock report, the readback of the views (every arc within
0.2 ns at all three corners) and the equivalence proof of the synthesized
netlist against the RTL. ECO: 232 changed instances, 0.299% against the 1%
limit, its routed netlist proved equivalent to the netlist synthesized from
the patched RTL, and its views, scan shift, four-state check and clock
report.

CI on the release commit
========================

The CI script ran in a second fresh clone at commit 651a0fa with an empty
build folder and an empty home folder. It passed in 1,537 s (at a lower
priority, beside this run's synthesis and layout)::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        19 of 19 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  exceptions   3 of 3 items passed   (early run on the placed DEF)
    PASS  constrained  19 of 19 items passed
    PASS  sdc          24 of 24 items passed
    PASS outline       die 2820.00 x 2820.00 um, locked outline 2820.0 um a side

The equivalence proofs of that run, the synthesized netlist against the RTL
unit by unit and the placed netlist against both, all ended equivalent.

Not run here: the extra rule sets of the kit's deck, which ``make
signoff-extra`` passed on r17's GDS (run r19), equal to this run's by
strmcmp. The routed picture runs/pictures/routed.png shows the same layout.
