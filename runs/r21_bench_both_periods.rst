==================================================
r21: the testbench at 8.695 ns and at 7.692 ns
==================================================

Before the 130 MHz grade is laid out, the testbench gets two changes and is
then held as it is: a constant-delay ``clk_core`` for the grade's 3,846 ps
half period beside the released 4,348 ps one, and a throughput goal that
scales with the core period (9.5 x 8.695 / period a lane, 10.739 at
7.692 ns). Nothing else under tb/ changed, and no run, check or seed was
dropped. We ran the sign-off bench check of both levels: ``hamlet_fbdec`` on
the released RTL at 8.695 ns, and ``hamlet_fbdec_130`` on the patched copy at
7.692 ns, whose design description gives that period.

Runs
====

.. list-table:: Wall time of each run (s), machine otherwise idle
   :header-rows: 1

   * - run
     - 8.695 ns, released RTL
     - 7.692 ns, grade's RTL
   * - workload
     - 1.4, pass
     - 1.6, pass
   * - raster
     - 5.1, pass
     - 3.4, pass
   * - dispatch
     - 3.0, pass
     - 2.5, pass
   * - malformed
     - 2.5, pass
     - 3.8, pass
   * - oversize
     - 2.3, pass
     - 2.1, pass
   * - delta
     - 2.6, pass
     - 3.3, pass
   * - reset_host
     - 3.9, pass
     - 6.1, FAIL
   * - reset_core
     - 3.8, pass
     - 4.1, pass
   * - reset_sdram
     - 4.8, pass
     - 3.1, pass
   * - reset_pixel
     - 2.8, pass
     - 5.0, pass
   * - reset_all
     - 4.1, pass
     - 4.6, pass
   * - test_mode
     - 0.05, pass
     - 0.05, pass

The sign-off check adds up the wall time of the twelve runs: 36.1 s at
8.695 ns and 39.5 s at 7.692 ns on an otherwise idle machine, both under the
bench's 40 s, the latter with the failing reset_host run waiting 6.1 s for
its 2,000 us watchdog. Beside the layout runs the same checks took 41 to
43 s and 39 to 47 s; the check only notes a total over 40 s. The bench
changed nothing on the path of an 8.695 ns run but one comparison at its
start. Without the constant-delay clock for 3,846 ps each half cycle would
be built from about 21 small delays (review finding 26); that case was not
timed here.

At 8.695 ns the bench gives the released figures: ``bench_cycles`` 12,317
and 9.561 Mpixel/s a lane (28.68 at three lanes). At 7.692 ns the workload
takes 12,305 cycles, 10.819 Mpixel/s a lane (32.46 at three lanes), against
the grade's goal of 10.74.

The reset_host run at 7.692 ns
==============================

The reset_host run fails at 7.692 ns on the released RTL and on the grade's
RTL alike::

    BENCH FAIL at 1271208300: host bus stalled with 294 bytes left
    BENCH FAIL at 1749208300: batch not in the framebuffer 478.0 us after the host queue emptied
    BENCH FAIL at 1759808300: TILES_DONE reads 27, expected 28 to 30
    BENCH FAIL at 2000000000: watchdog: reset_host still running after 2000 us

The bench draws each clock's start phase from the seed and the period, so
the new period gives the host reset another phase against ``clk_core``. With
probes in a copy of the RTL the stall was traced to the stream parser:

- The fourth host reset of the run falls on the ``clk_host`` edge right after
  the one that wrote the last header byte of tile (8,7). The parser takes
  that byte and reaches ``S_DISPATCH``, and only then sees ``host_link_up``
  low, three core edges after the reset.
- In that cycle both ``drop_now`` and ``dispatch_go`` are 1. The drop sends
  the parser back to ``S_TYPE``, so no lane gets the tile, but the position's
  busy bit is set all the same, and nothing clears it.
- After the restart the resent tile for (8,7) waits in ``S_DISPATCH`` on the
  busy position for ever, the host FIFO fills, and ``host_ready`` stays low.

The host-to-core crossing itself behaved as specified. The interface notes
(section Resets in mid-transfer) say that a tile accepted before a host reset
is decoded with its missing bytes as zero and written, so the fault is in the
RTL. A probe that forced the host reset onto chosen parser states stalled the
released RTL in all 30 runs where the parser first saw the reset in
``S_DISPATCH`` and in none of the other 46. On the released RTL at 8.695 ns,
reset_host stalls at seeds 35, 88 and 95 of 1 to 300, and at ten of them at
7.692 ns. A core, SDRAM or full reset clears the busy bit.

A change of three statements in ``stream_parser`` dispatches such a tile and
completes it with zero bytes (a tile of zero length counts as whole once its
header is in). In a copy of the RTL it passed the twelve runs at both periods
and reset_host at seeds 1 to 300, but for seeds 114, 123 and 151, which fail
for a second reason. In those seeds a color stands twice among dictionary
entries 0 to 15. The color cache then moves the entry that was hit to the
front, where the section Color cache of the interface notes and the
reference model move the first entry of that color, and one or two pixels of
a tile differ. Both faults are in release 1.0. Neither is fixed here, since
the grade's RTL may change only where a timing report requires it, and the
testbench stays as it is. The reset_host run at 7.692 ns is listed in
signoff/pending as a miss of the grade.

Throughput check against a stall
================================

``make check-stall`` applies tests/cases/literal_stall.patch to the grade's
copy of the RTL. The patch holds the code loop for one more cycle after the
third code of every literal pixel, so a literal pixel takes 13 cycles
instead of 12. The bench's workload run failed on it::

    BENCH FAIL at 292569460: throughput 29.94 Mpixel/s is below the goal of 10.739 per lane (32.22)
    FIGURE mpixel_s_per_lane 9.980
    FIGURE cycles 13340

At 9.980 a lane the stalled lanes would have passed the fixed goal of 9.5
that the bench had before.

Mutants
=======

The mutants check needs every run to pass without a mutant, so on the
grade's RTL it cannot run while reset_host fails, and the grade's row in
signoff/pending says so. As a probe of the bench at 7.692 ns we ran it on a
copy of the grade's RTL with the parser change above
(tests/cases/parser_dispatch_drop.patch, ``make probe-parser-fix``), which
is not the grade's RTL:

::

    PASS  bench        19 of 19 items passed
    PASS  mutants      2 of 2 items passed, 676 s
      all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
      control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The survivors are those of release 1.0 (verification notes, section
Mutants): a window bit of the length decode, a constant of the combiner's
reference room, the table RAM enable and a lane's clock gate enable held
high, and in the control draw a ring counter bit, the parser's ``S_CHECK``
match and the SDRAM controller's write data select. At the grade's clock the
bench catches as many as at 8.695 ns. The figure belongs to a copy with the
parser change, not to the grade, whose mutants check stays open.
