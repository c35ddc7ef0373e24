=====================================================================
r27: 130 MHz grade with the parser's second patch, whole sign-off
=====================================================================

The directed parser test of r26 ran one seed with the lanes always ready.
We extended it (commit 75f0fce) to 60 seeds that set the lanes'
backpressure, the source's valid gaps, the packets and the link-down phase
and length, replaced its internal timing hook by a sweep over every cycle
from the last header byte to the descriptor, and added cuts inside table
packets, with a descriptor or payload word waiting for a lane, and with the
last payload byte of a tile in the parser's input register. Over seeds 1 to
700 it failed 12 seeds on the grade's parser of r26 with one check::

    dispatch[4]: byte 6 of cut tile, in the input register at the cut, was decoded
    dispatch[4]: core_dropped stays low when no part of a packet was decoded: FAIL
    PARSER TEST FAIL: 1 checks failed

When the parser takes the last payload byte of a tile in the cycle in which
it sees the link fall, the tile goes to its lane whole, but the parser still
set ``core_dropped``, which the interface keeps for dropped partial work.
The released parser does the same. The ``last_byte`` case now makes that
cut on every seed, with payload lengths 1, 8, 9 and one random length.

Fix and review
==============

The grade's second patch (``grade/host_reset_last_byte.patch``, applied
after the first) leaves ``core_dropped`` low in the cycle in which the last
payload byte is taken. Its first version (commit 2376b39) took the case out
of the parser's drop term instead. A reviewer outside the change found that
this also put the lanes' ``payload_ready`` onto about 100 table and limit
register enables, on a path that can never act (the worst path from the
payload output register in that netlist ended at a table data register,
3.50 ns with ideal clocks). The patch now gates only the flag (commit
8e6d7a4), which the reviewer ran side by side with the first version on
random streams with every output equal. The review is rows 34 to 36 of the
design review, and the interface's section Resets in mid-transfer states
the case.

.. list-table:: Directed parser test, ``make check-parser-reset``, 60 seeds
   :header-rows: 1

   * - parser
     - result
   * - grade, both patches (8e6d7a4)
     - PASS, 60 of 60 seeds (seeds 1 to 700 also pass)
   * - grade, first patch only
     - FAIL on every seed, the 8 ``last_byte`` trials that take the byte
   * - released (``PARSER_TEST_RTL=rtl``)
     - FAIL on every seed, 39 to 55 checks, the dispatch cycle and
       ``last_byte`` among them

On the released parser the target prints, for example::

    dispatch[2]: tile whose header was decoded gets exactly one descriptor when the link falls in its dispatch cycle: FAIL
    last_byte[1, lanes free]: core_dropped stays low when no part of a packet was decoded: FAIL
    check-parser-reset: FAIL on rtl, 60 of 60 seeds, logs in build/checks/parser_reset

Scratch copies of the grade's parser with the table address or limit counter
not cleared, a flush that overwrites a waiting payload word, a descriptor
withdrawn without ``tile_ready``, or the first patch without ``S_CHECK``
each failed it (the limit counter on 56 of 60 seeds, the others on all 60).
The whole target takes about 12 s.

Sign-off
========

The grade was synthesized and laid out again from commit 8e6d7a4 (synthesis
to GDS in about 18 minutes at 8 threads) and ``make signoff-130`` gave::

    PASS  bench        19 of 19 items passed, 75 s
    OPEN  electrical   13 of 19 items passed, 249 s
    PASS  slack        39 of 39 items passed, 296 s
    PASS  coverage     3 of 3 items passed, 469 s
    PASS  gatesim      24 of 24 items passed, 627 s
    PASS  mutants      2 of 2 items passed, 1022 s
    PASS  drc          3 of 3 items passed, 2671 s
    PASS  lvs          26 of 26 items passed, 3137 s
    SIGNOFF OPEN hamlet_fbdec_130 (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, func mode unless named
   :header-rows: 1

   * - figure
     - r26 (8483218, first patch)
     - r27 (8e6d7a4, both patches)
   * - testbench runs; simulation time
     - 12 of 12; 39.8 s
     - 12 of 12; 34.4 s beside the CI run and a release rebuild
   * - coverage of lines, branches
     - 99.44%, 98.85%
     - 99.44%, 98.85%
   * - mutants, fixed and control draw
     - 26 of 30 (86.7%), 17 of 20 (85%)
     - 26 of 30 (86.7%), 17 of 20 (85%)
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - setup slow / typical / fast
     - +0.483 / +1.485 / +0.149 ns
     - +0.624 / +1.416 / +0.103 ns
   * - hold slow / typical / fast
     - +0.192 / +0.158 / +0.091 ns
     - +0.233 / +0.164 / +0.085 ns
   * - shift: setup slow, hold fast
     - +9.202 ns, +0.052 ns
     - +8.620 ns, +0.067 ns
   * - worst setup path at slow
     - lane 0's ``length_reg[0]`` to ``window_reg[46]`` (code loop)
     - lane 1's tile RAM ``A_DOUT[11]`` to ``u_tile_port.read_data[11]``
   * - worst clock slew (limit 150 ps)
     - 135.1 ps
     - 127.7 ps
   * - IR drop; power with the bench's activity
     - 1.113% (13.35 mV); 110.9 mW
     - 1.117% (13.41 mV); 111.8 mW
   * - cells after synthesis, placed; utilization
     - 65,953, 78,610; 52.3%
     - 64,733, 77,540; 52.3%
   * - DRC, LVS
     - clean, 26 of 26
     - clean, 26 of 26

The only open item is the ``sdram_dq`` pad load of the 115 MHz chip (run
r13), 10.39 pF against 10 pF, listed in signoff/pending. The grade is not
signed off.

Synthesis kept the other of its two builds this time, as for r25's RTL, so
the cell count after synthesis is back near r25's 64,707 (tools/README.rst). The
worst setup path at slow is now the tile RAM read into its capture flops,
+0.624 ns against the plan's 0.20 ns of skew budget. The fast corner's worst
setup is the display data output, +0.103 ns at sign-off (``disp_data[3]``,
+0.149 ns on ``disp_data[0]`` in r26), where the layout's own timer read
-0.023 ns after the route fix. That timer treats the output path as part of
the clock network, and it read the same path about 0.13 ns lower than the
sign-off timer in this run. Shift hold at fast is again the read data
FIFO's Gray pointer into its synchronizer's first stage, +0.067 ns
(layout timer +0.044 ns).

The project's own checks passed on this database: the floorplan check, the
four-state run on the grade's RTL and on its routed netlist (72,280 checks
each), the scan shift of the four chains (3,304, 3,304, 3,304 and 3,301
flops), the clock report (``clk_core`` 9,567 sinks, 3.26 to 4.16 ns at slow,
the 16 read capture flops of ``clk_sdram`` 6.13 to 6.65 ns), the view
readback at three corners (every arc within 0.2 ns), the hand-off SDC's core
period (7.692 ns), the equivalence proof of the synthesized netlist against
the grade's RTL (15 jobs, all EQUIVALENT) and the directed parser test. The
CI script passed on a clean clone of 8e6d7a4 with an empty home folder in 21
minutes 20 seconds, and ``make check-release`` on another clean clone of
8e6d7a4 rebuilt the four release 1.0 files with their checksums (PASS 4 of
4, 33 minutes 1 second), both beside this sign-off.

What failed or went unchecked
=============================

- The pad load stays open as in the 115 MHz chip.
- The color cache case of r21 is not changed and waits on a decision of
  which reading of the interface stands.
- A first layout of the first patch version was stopped with its sign-off
  when the review asked for the change above. Its first GDS write had
  failed for want of disk space, a scratch simulation having filled the
  disk, and was repeated. Nothing of that layout is used here.
- The directed test's remaining limits are listed in the checks notes
  (section Limits). In short: the input register is judged from the test's
  own model of the byte handshake, link drops under 100 cycles and SDRAM
  resets during a flush are not run, and the ``last_byte`` case cuts on two
  of the edges at which the byte can wait, not on all.
- The reviewer did not run the sign-off bench, the gate-level runs, core or
  SDRAM resets during these cuts, or the minimum link-down time (this run
  ran the first two).
- The bench time of 34.4 s was measured beside other runs; r26's 39.5 s on
  an idle machine was not measured again.

The picture runs/pictures/grade_130_r27_routed.png shows this run's routed
grade.
