===========================================
r18: release 1.0, whole sign-off of the ECO
===========================================

``make signoff-eco`` ran in the clone of r17 after it was brought to commit
174f58d, which adds the ECO script's orientation fix and the testbench's
test_mode run to r17's commit. It applied the patch in eco/ to a copy of the
RTL and testbench, synthesized it, ran flow/eco.tcl with its clamp and its
own timing repair on r17's routed database, and ran the finish, GDS, views,
the whole sign-off with the ECO's configuration and the ECO's own checks.

Verdict::

    SIGNOFF FAIL hamlet_fbdec_eco (not signed off): 28 passed; failed: gatesim; open: electrical;
      not applicable: rebuilt, levels, faults, record

Report lines::

    FAIL  gatesim      23 of 24 items passed
      fail final/test=test_mode,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL at 320000:
           scan outputs disp_data[3:0] read 0010
    OPEN  electrical   13 of 19 items passed (the 16 sdram_dq pads at 10.39 pF)
    PASS  frozen       6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed (26 of 30, control 17 of 20)
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed

The gate-level failure was in the testbench, not the design: the test_mode
run required the scan outputs ``disp_data[3:0]`` to read 0, which holds only
in the RTL, where the chain ends are tie cells, and a chain end of the
routed netlist is a flop that resets to 1. The run was corrected (commits
c12ed0c and 651a0fa), and the bench, coverage, mutants and gatesim checks
ran again on the release commit for both databases::

    PASS  bench        19 of 19 items passed (ECO, release commit 651a0fa)
    PASS  gatesim      24 of 24 items passed (ECO)
    PASS  gatesim      24 of 24 items passed (frozen, with bench, coverage and mutants, run r17)

The project's own checks: the instance count (232 changed, 0.299% of 77,619, none moved or removed), the equivalence of the ECO layout netlist to the patched synthesis, the readback of its views (every arc within 0.2 ns, largest +0.179 ns), the scan shift check and the four-state check on its netlist (72,280 checks) and its clock report all passed. The make target exits 1 on the verdict.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r12
     - r18
   * - func setup, slow / fast (ns)
     - +0.032 / -0.122
     - +0.597 / +0.172
   * - func hold, slow / fast (ns)
     - +0.061 / met
     - +0.187 / +0.056
   * - changed instances
     - 192 (0.238%)
     - 232 (0.299%): 164 added, 68 reconnected, none moved or removed
   * - cells after synthesis of the patched RTL
     - 66,027
     - 64,654

Not run: the extra rule sets of the kit's deck on the ECO's GDS.
