=============================
r07: first whole sign-off run
=============================

The sign-off command ran in full on the routed layout of r06 (commit 898ac5f
for the layout, the configuration of that commit). Most checks passed at the
first run::

    PASS  bench        18 of 18 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  power        7 of 7 items passed
    FAIL  structure    5 of 6 items passed
    FAIL  crossings    1 of 2 items passed
    FAIL  electrical   13 of 19 items passed
    FAIL  slack        30 of 40 items passed
    FAIL  clocks       13 of 16 items passed
    FAIL  mutants      1 of 2 items passed

Also passing: lock, design, size, placement, grid, parasitics, corners,
macros, sdc, constrained and exceptions.

Causes and what followed:

- structure: the four scan lockup latches were not listed. They are now
  allowed with a reason, and a run of structure alone passes.
- crossings: 11,787 crossings had no entry. The Gray pointers, toggles and
  levels are now listed as synchronisers, FIFO words and held line numbers as
  qualified, and the ring's display and address registers as static; a run of
  crossings alone passes.
- slack in shift: rst_n reaches every flop's reset directly in test mode and
  was bounded by the core period (recovery -2.80 ns on 1,033 endpoints), and
  the functional data inputs of scan flops were timed although scan_en holds
  them off (hold -6.10 ns at the read capture). Both now have the scan period
  as their bound. A run of the timing checks after that change still fails
  on hold in shift at the chain heads and the capture flops (-2.97 ns slow,
  -1.24 ns fast), because the flow repairs hold in func only, and on disp_data
  output setup in shift (-0.30 ns).
- slack in func: display outputs miss setup at disp_clk (-0.62 ns typical,
  -1.15 ns fast) and the delay line gives 2.78 ns against its 2.9 ns bound
  at the fast corner. The data flops are clocked through the clk_pixel tree
  while the delay line starts ahead of it.
- electrical: the sdram_dq pads carry the 10 pF board load plus their own
  0.39 pF, 3.9% past the end of their tables.
- clocks: one synchronizer clock pin at 167 ps of slew (typical, limit 150),
  and port registers up to 1.85 ns from the mean clk_scan arrival in shift.
- mutants: 21 of 30 caught (70%, at least 85%).

Also passing: ir (static drop within 3% on VDD and VSS, fed at their pads)
and, in a rerun of equiv and rtl after scan was declared as inserted by the
layout, equiv (6 of 6 items) and rtl (6 of 6). The first run's equiv had
compared the scan-stitched netlist in scan mode and found 13,194 registers
differing. DRC and LVS had not finished when this record was written. Two of
the extra DRC rule sets had ended with no error, and the density deck marked
49 windows of Metal2 to Metal5 (``M5Fil.h`` 16, ``M2Fil.h`` 12, ``M4Fil.h``
11, ``M3Fil.h`` 10) and one ``M2.j`` window, which the kit's metal fill left
outside the rule. LVS then passed all 26 items. Of the DRC rule sets, front end, wells and four
extra sets ended clean, one extra set marked 3 ``Slt.c.TM2`` and 1
``Slt.c.TM1`` places (wide power metal of the ring and the TopMetal2 straps
needs slots), and the back-end set and one extra set were still running.

Every item still failing stands in signoff/pending with its figure.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - after the fixes of this record (checks rerun alone)
   * - unlisted crossings
     - 11,787
     - 0
   * - unlisted latches
     - 4
     - 0
   * - shift recovery, slow (ns)
     - -2.80 (1,033 endpoints)
     - met
   * - shift hold, slow (ns)
     - -6.10
     - -2.97
   * - func display output setup, fast (ns)
     - -1.15
     - -1.15
