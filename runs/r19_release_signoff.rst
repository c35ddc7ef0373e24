======================================================
r19: one whole sign-off of both databases, release 1.0
======================================================

``make signoff`` ran once in a fresh clone of commit 8494deb with an empty
build folder, 12 sign-off cores and 8 layout threads. It synthesized the
RTL, laid out the frozen design to a routed, filled GDS with seal ring,
wrote its views, ran the whole sign-off with ``--record`` and the project's
own checks, and then did the same for the ECO: the patch applied to a copy
of the RTL and testbench, flow/eco.tcl on the frozen routed database, the
finish, GDS, views, the ECO's sign-off configuration and its own checks.
The whole target took 2 hours 49 minutes (peak memory 13.7 GB) and exited 0.

Commit 8494deb differs from the release commit 651a0fa only in
README.rst, doc/ and runs/, none of which is an input of the flow, the
testbench or the sign-off configuration. The final DEF of the frozen design
equals that of r17 and the ECO's equals that of r18 (same checksums), and
the figures that ``--record`` wrote equal those in runs/signoff.csv, which
therefore did not change. KLayout's layout comparison (strmcmp) found
both GDS files equal to those of r17 and r18, and tells the frozen GDS from
the ECO's.

Verdicts::

    SIGNOFF OPEN hamlet_fbdec (not signed off): 28 passed; open: electrical;
      not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN hamlet_fbdec_eco (not signed off): 29 passed; open: electrical;
      not applicable: rebuilt, levels, faults, record

Report lines of the one item that is not PASS, the same in both::

    OPEN  electrical   13 of 19 items passed
      fail capacitance/func/slow_1p08V_125C: 16 pins over; worst u_pad_sdram_dq_0.u_cell/pad
           1.039e+04 fF (at most 1e+04) [open: 10.39 pF on each of the 16 sdram_dq pads ...]
      (the same at typical, 10.37 pF, and fast, 10.36 pF, in both modes)

and of the checks that failed in r17 and r18 before the testbench's
test_mode run was corrected::

    hamlet_fbdec       PASS  mutants  2 of 2 items passed   (26 of 30, 86.7%; control 17 of 20, 85%)
    hamlet_fbdec       PASS  gatesim  24 of 24 items passed
    hamlet_fbdec_eco   PASS  mutants  2 of 2 items passed   (26 of 30, 86.7%; control 17 of 20, 85%)
    hamlet_fbdec_eco   PASS  gatesim  24 of 24 items passed
    hamlet_fbdec_eco   PASS  frozen   6 of 6 items passed

The electrical item is the sdram_dq pad load of signoff/pending, which no
pad of the kit can pass at the specified 10 pF board load (run r13). With
it the design is not signed off. Every other check of the command passed on
both databases, timing in both modes at all three corners included.

The project's own checks all passed. Frozen design: the floorplan check
(the locked 2,820 um die, 52.9% utilization at placement, keep-out clean,
21 pads a side, chains of 3,304, 3,304, 3,304 and 3,301 flops), the
four-state check on the RTL and on the routed netlist (72,280 checks each),
the scan shift check (4 chains, 7 lockup latches, no mismatch), the clock
report, the readback of the views (every arc within 0.2 ns at all three
corners, largest +0.180 ns on ``disp_clk``) and the equivalence proof of the
synthesized netlist against the RTL (all jobs equivalent). ECO: 232 changed
instances (164 added, 68 reconnected, none moved or resized), 0.299% of
77,619 against the 1% limit; its routed netlist proved equivalent to the
netlist synthesized from the patched RTL; its views read back within
0.2 ns; the scan shift and four-state checks and the clock report on its
routed netlist.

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
   * - utilization after routing
     - 52.2%
     - 52.2%
   * - wire length
     - 5.18 m
     - 5.19 m
   * - IR drop, worst rail
     - 1.05% (12.6 mV)
     - 1.05% (12.6 mV)
   * - power (typical, workload)
     - 105.0 mW
     - 105.1 mW
   * - DRC markers, router markers, LVS
     - 0, 0, 26 of 26
     - 0, 0, 26 of 26
   * - coverage, lines and branches
     - 99.5%, 99.1%
     - 99.5%, 99.1%

In the frozen design's sign-off run, which started about 20 minutes in,
after synthesis, layout and GDS, drc ended after 48 minutes and lvs after
55; they bound its time.

Not run in the whole sign-off: the extra rule sets of the kit's deck. They
ran with ``make signoff-extra`` on r17's GDS, which strmcmp found equal to
this run's, in the background while this run went on, and passed::

    PASS  drc          3 of 3 items passed, 16685 s
      Number of DRC errors for maximum rule set: 0
      KLayout DRC run for maximum ruleSet completed in 15909.73 seconds

The maximum rule set alone took 4 hours 25 minutes on one thread, which is
why the whole sign-off leaves it out. An earlier start of the same target
was stopped unfinished after 3 hours 20 minutes. The pad list and the view readback table in doc/ were
generated from this run's reports. The routed picture runs/pictures/routed.png, made from
r17's database, shows the same layout.

A probe outside the sign-off: the sign-off antenna check cannot judge the
inputs of the output and bidirectional pads, whose LEF has no
ANTENNAGATEAREA, and the kit's antenna deck credits a protection diode even
where only a higher metal joins it. We therefore ran the kit's antenna deck
once on this run's frozen GDS, changed in a scratch copy so that a diode
counts only where it is joined at or below the layer being judged. It read
the whole layout (3.2 million gate polygons) in 86 minutes on 15 threads
and reported no marker. The probe is not part of the make flow and was not
seen to fail on a bad input, so it shows only that this stricter reading
found nothing.
