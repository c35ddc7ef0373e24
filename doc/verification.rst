============
Verification
============

The testbench drives hamlet-fbdec at its pins only, with every clock at its
own period and a random phase, and checks it against a reference model written
from the specification (hamlet-fbdec interface). It runs in Verilator
(``--binary --timing``) with the kit's cell, IO and SRAM models. The kit's
delay cell has no delay there, so the panel receiver samples 4.6 ns (the
length of the chip's clock delay line) after each ``disp_clk`` edge. Each run is selected by ``+test=NAME``, takes
``+seed=N`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends every
run after 2 ms of simulated time.

Testbench
=========

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Content
   * - ``hamlet_fbdec_tb.sv``
     - top module ``hamlet_fbdec_tb``: clocks, ``rst_n``, the design as ``dut``,
       the runs and the framebuffer compare
   * - ``sdram_model.sv``
     - x16 SDR part, 4 banks x 4,096 rows x 512 columns, sparse storage
       (unwritten words read 0), CAS latency 3, full-page bursts
   * - ``host_driver.sv``
     - 8-bit valid/ready bus on ``clk_host``, optional random valid gaps
   * - ``panel_receiver.sv``
     - samples both edges of ``disp_clk``, checks the sync timing, rebuilds
       frames and checks every tile region of every frame
   * - ``ring_master.sv``
     - 45-bit frames on ``clk_ring``, register reads and writes, hop rules
   * - ``reference_model.sv``
     - table loading, tile decoding and the model framebuffer with the
       history of every tile position
   * - ``stream_builder.sv``
     - canonical code tables, table packets, tile payloads and tile packets

The stream builder assigns canonical codes from code lengths and also works
out the pixels it means to code. The reference model decodes the same bytes
from the table packet alone (limit and offset per length, 12-bit window), so
the two are independent and every tile sent through ``send_writer`` is
checked model against builder before it reaches the design.

Checks made in every run:

* SDRAM: init order (10,000 cycles of NOP with ``sdram_dqm`` high, PRECHARGE
  ALL, two AUTO REFRESH, MODE REGISTER SET with 0x037), tRCD, tRP, tRC, tRAS,
  tWR, tMRD and tRFC, AUTO REFRESH at most 1,560 cycles apart once
  initialized, no READ or WRITE to a closed bank, no auto-precharge on a
  page burst, NOP with ``sdram_dqm`` high while ``rst_n`` is low. Read data
  appear 6.0 ns after the edge that is due and hold until 2.5 ns after the
  next, with an inverted pattern between, so a capture at the wrong edge reads
  wrong data.
* Host bus: a byte moves at a rising edge with ``host_valid`` and
  ``host_ready`` both high, ``host_ready`` stays low while the port must not
  accept (reset, and until ``stream_start``).
* Ring: every frame comes back within 4 cycles of its last bit, hop 0 comes
  back as hop 15 with write data unchanged, ``ring_out`` is low in reset.
* Display: line and frame periods, ``disp_de`` width and its distance to
  ``disp_hsync``, sync widths, active lines per frame, zero data in blanking,
  RGB888 values that are RGB565 expanded by bit replication, all outputs 0
  while the pixel domain is in reset. The timing is not judged from the ring
  frame that sets a pixel reset bit (or from ``rst_n`` falling) until scan-out
  restarts, because the reset can take effect at any point after that frame.
* Framebuffer: at the end of each run (and after each reset) every one of
  the 608 tile positions is read from the SDRAM model through the address map
  and compared with the model, untouched positions included.
* Tile count: ``TILES_DONE`` reaches exactly the number of tiles sent where no
  tile can be lost. After a reset it must have grown by at least the tiles
  sent since, and by no more than those plus the tiles still open at the
  reset.
* STATUS: the tile and packet bits the model expects, and no others, then
  cleared by writing 1.

Runs
====

All eleven runs pass at seeds 1 and 2 on the RTL of commit 479e98e. The
times are wall-clock seconds at seed 1, with the runs one after another on
one CPU of the build machine (CPU 9). The bench was built with Verilator
5.046 (``--binary --timing``) and the kit's cell, IO and SRAM models. Together the runs take 22.6 s, under the 40 s budget. Three timings
of the bench at seed 1 gave 19.8 s, 22.6 s and 23.8 s. The five reset runs
also passed at seeds 3 and 4, and all of them but reset_pixel, which was not
run there, at seed 5. After the lone tiles were added to the oversize run,
all eleven runs passed at seed 1 in the sign-off bench check of 2026-12-23
19:02, and the oversize run passed at seeds 1 to 4. It now simulates 728.7 us
instead of 353.7 us. Three timings on CPU 9, while the machine carried other
work, gave 1.73 s, 2.08 s and 2.34 s, and the eleven runs of that bench check
took 32.9 s together, four at a time on the same loaded machine.

.. list-table::
   :header-rows: 1
   :widths: 14 52 10 10 14

   * - Run
     - What it checks
     - Review finding
     - Result
     - Time (s)
   * - workload
     - Literal tiles at scattered positions, 8.9 bits a pixel, scan-out at the
       panel timing. Rate of tile pixels written to SDRAM between two whole
       rounds of ``LANES`` tiles (figures ``mpixel_s``, ``cycles``, ``lanes``),
       against 9.5 Mpixel/s per lane at 8.695 ns. The goal scales with the
       core period (9.5 x 8.695 / period, 10.74 at the 130 MHz grade's
       7.692 ns). A lane that waits on write-back or a code loop longer than
       four cycles shows as a lower rate.
     - 1, 2, 3
     - pass
     - 0.92
   * - raster
     - Tiles in tile rows 0 to 2, intra and delta, scan-out enabled while
       tiles are being written. Every frame's tile regions must each equal
       one whole version of that tile, never older than the previous frame's.
       Needs at least one held tile and no late line after the first frame.
     - 1
     - pass
     - 1.52
   * - dispatch
     - Ten cache-heavy tiles sent three times: plain, with 30% valid gaps after
       a table packet and one extra tile, and reversed after two extra tiles,
       so each tile meets another lane. Framebuffer at FB_ROW 1024 and
       HOLD_ROW 2048. All three copies must match each other and the model.
     - 4
     - pass
     - 2.44
   * - malformed
     - Register reset values, widths, unused addresses, frames for other nodes.
       Then one status bit at a time: short payload, long payload, code past
       the code space, symbol without a meaning, bad type bytes, positions out
       of range (payload consumed, TILES_DONE unchanged), empty delta payload,
       and short and long tiles straight into a table packet. Also a core
       reset with the decoder idle after one ``tile_short`` event (STATUS
       then reads only ``stream_stopped``, ``sdram_dropped`` aside), and
       tiles on every lane that use the 12-bit code one below each context's
       odd length-12 limit. This run drives ``clk_sdram`` at 10.01 ns, so
       that every crossing between the SDRAM and ring domains meets every
       phase within 10 us.
     - 9
     - pass
     - 1.83
   * - oversize
     - Noise tiles of 2,048 bytes and one of 3,548 bytes with a long tail,
       beside short tiles and a delta tile cut halfway. Then twelve intra
       tiles with empty payloads, sent one at a time on the fetch frame, so
       that each is the only tile in the chip while it is written. Each must
       reach the framebuffer within four frames.
     -
     - pass
     - 0.86 before the lone tiles
   * - delta
     - Delta tiles on written and untouched positions, scan-out at the panel
       timing. Figure ``delta_mpixel_s`` from the first delta packet to the
       last delta tile written.
     - 15
     - pass
     - 1.40
   * - reset_host
     - Host soft reset in mid-traffic, then five more with the reset frame
       moved one ring cycle at a time (4.2 ns steps over the host cycle) with
       bytes crossing the host FIFO. ``host_ready`` low from the reset to
       ``stream_start``, ``stream_stopped`` set, the stream restarted with a
       table packet and new tiles at the batch positions.
     - 6
     - pass
     - 2.63
   * - reset_core
     - The same for the core domain.
     - 6
     - pass
     - 2.60
   * - reset_sdram
     - SDRAM soft reset during write traffic until one lands inside a write
       burst (up to three). Nothing written from shortly after the reset to the
       next PRECHARGE ALL, which must be the first command, then a full init.
       New tiles at the batch positions after each reset.
     - 8
     - pass
     - 3.17
   * - reset_pixel
     - A 300 us pixel reset while tiles under the frozen raster must
       complete, then one at the minimum length in mid-traffic. Outputs 0 in
       reset, display timing and every tile region checked again after it.
     - 5
     - pass
     - 2.76
   * - reset_all
     - ``rst_n`` low for 8 ``clk_ring`` cycles in mid-traffic, a ring read whose
       start bit is sampled at the fourth rising edge after the release, the
       timing registers back at their reset values, then all four soft reset
       bits together at a random point of the stream.
     - 6
     - pass
     - 2.30
   * - test_mode
     - ``test_mode`` high, the functional clocks still and ``clk_core`` at the
       20 MHz scan rate, with ``clk_ring`` a copy of it for the ring master.
       After ``rst_n``, 40 cycles with ``scan_en`` high, then capture cycles
       in which the ring programs the test frame and starts scan-out.
       ``disp_clk`` must show the level of ``clk_core`` 20 ns into each half
       cycle, ``disp_data[3:0]`` (the scan chain ends, tie cells in the RTL
       and flops in a scan netlist) must be known, a display output may
       change only within 15 ns after a
       rising ``clk_core`` edge (the shift output budget), and the panel
       receiver must see two whole frames and judge their timing.
     -
     - pass
     - 0.06

Frames
------

Four frames are used. The panel timing is the reset value of the
timing registers (1024 x 600, 625 lines of 26.67 us, 16.7 ms a frame). The
small frame has H_ACTIVE 64, H_TOTAL 96, H_SYNC 72 to 80, V_ACTIVE 32,
V_TOTAL 56, V_SYNC 40 to 42 and GUARD 12, so a line lasts 2.13 us and a frame
119.5 us. Its line of 96 clocks is longer than the 1.7 us that a fetch of
64 pixels needs (specification, Line fetch). The fetch frame has H_ACTIVE
192, H_TOTAL 208, H_SYNC 196 to 204, V_ACTIVE 48, V_TOTAL 51, V_SYNC 49 to 50
and GUARD 12. Its line lasts 4.62 us, and the fetch of 192 pixels (bursts of
128 and 64 words, about 2.05 us) takes nearly half of every active line.
The test frame has H_ACTIVE 32, H_TOTAL 48, H_SYNC 36 to 40, V_ACTIVE 4,
V_TOTAL 6, V_SYNC 4 to 5 and GUARD 1, so that a frame of 288 scan clocks
(14.4 us) shows every strobe. The SDRAM is not initialized within the run,
so every active line is late and shown with ``disp_data`` 0.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Runs
     - Frame
     - Reason
   * - workload, delta
     - panel timing
     - The rate figures must see the scan-out traffic of the real panel.
       Tiles still held at the end are counted and left out of the compare.
   * - dispatch
     - panel timing
     - Its tiles are in tile rows 2 to 18, which the raster does not reach
       within the run, so every tile is waited for.
   * - malformed, oversize
     - none
     - Scan-out stays off, so no tile is held.
   * - oversize, lone tiles at the end
     - fetch frame
     - A lone tile's last rows must often meet a line fetch. The tiles are in
       tile rows 4 to 18, below the frame's 51 lines, and a held tile would
       still land within one frame (236 us).
   * - raster, reset_pixel
     - small frame
     - Several whole frames must be seen and checked.
   * - test_mode
     - test frame
     - Whole frames must be seen within a few dozen microseconds of scan
       clocks.
   * - reset_host, reset_core, reset_sdram, reset_all
     - small frame
     - A tile for tile row 0 is held while the fetch line is in the last
       GUARD lines of blanking or in lines 0 to 31. Scan-out starts at line
       V_TOTAL - GUARD, so at the panel timing such a tile waits up to 44 lines
       (1.17 ms) and the next tile for its position, and with it the stream,
       waits as long. In the small frame the same 44 lines last 94 us.

Each run that resets the chip waits until every position of its batch shows
the newest tile in the SDRAM model, then reads ``TILES_DONE``. The stream and
the batch may each take up to four frames of the programmed timing (478 us in
the small frame): a held tile waits less than one frame for its row, and the
rest covers the copies queued ahead of it and an SDRAM init.

Simulation speed
----------------

The sign-off repeats every run for the netlist simulations and for each
mutant, so all runs together are held to 40 s. The first version of the bench
took 321 s for them, one after another on one CPU. A perf profile of the
workload run showed the time going to the scheduler rather than the design:
20% in computing the ``act`` triggers, 10% in one signed compare and over a
third in resuming waiting processes. We made three changes in the bench:

* The ring master made every caller wait with ``wait (completed > ticket)``.
  Verilator inlines the access task, so each of its 205 call sites became a
  trigger of its own, tested at every time step. Callers now wait on an event
  that the ring master raises after each frame (workload 13.4 s to 3.1 s).
* Eight delays took their value from variables: the clock half periods and
  phases, the watchdog, the two ``rst_n`` pulses, the reset hold, the settle
  poll and the random ``rst_n`` point. One such delay makes Verilator prepare
  for ``#0`` at every time step. All delays are now constants. The clocks have
  fixed half periods, ``clk_core`` among them at 8.695 ns and at the
  130 MHz grade's 7.692 ns, and it falls back to steps of 1 ns down to 1 ps
  for any other ``+period_ns``. Long waits are loops of 1 us
  (workload 2.9 s to about 2 s).
* The SDRAM model woke 2.5 ns and 6.0 ns after every ``clk_sdram`` edge to
  time ``sdram_dq``. It now wakes only after an edge that drives or releases
  the bus (workload 3.1 s to 2.9 s).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - One CPU, one run after another
     - Before
     - After
   * - All 11 runs
     - 321.3 s
     - 46.4 s
   * - workload
     - 12.4 s (29 us/s)
     - 2.2 s (166 us/s)
   * - reset_host
     - 60.6 s
     - 7.2 s

Every run prints the same figures, end time and failures as before, except that
the random ``rst_n`` point of reset_all now falls 0.1 us later at seed 1 with
the same failures. Repeated timings on the build machine spread by up to 30%,
because other work shares it.

A delay cell model with 0.383 ns on each of the 12 stages of the display
clock delay line added 24 time steps to every ``clk_pixel`` cycle, about half
of the remaining time. It was removed, and the panel receiver samples 4.6 ns
after each ``disp_clk`` edge instead.
Plain models of the three SRAMs made the oversize run 4% faster (2.97 s
against 3.10 s), inside the spread, so the kit's models stay.

The reset runs then moved to the small frame and wait for their batch to
land instead of for a quiet ``TILES_DONE``. Each ends after 0.8 ms to 1.3 ms
of simulated time, well inside the 2 ms watchdog. Runs were not merged, so
every run still pays its own SDRAM init. Both builds were timed back to back
on CPU 9 at seed 1:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - One CPU, one run after another
     - Panel timing, settle waits
     - Small frame, batch waits
   * - All 11 runs
     - 22.2 s (4 runs fail)
     - 22.6 s
   * - Five reset runs
     - 13.8 s
     - 13.5 s

Results
=======

From the runs timed above, LANES = 3, seed 1:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Value
     - Run
   * - ``mpixel_s``
     - 28.68
     - workload (9.56 per lane against 9.5)
   * - ``delta_mpixel_s``
     - 40.51
     - delta
   * - ``held_tiles``
     - 7
     - raster, 4 frames checked
   * - ``held_tiles``
     - 1, 1, 7, 2, 1
     - reset_host, reset_core, reset_sdram, reset_pixel, reset_all
   * - longest refresh gap
     - 1,491 cycles
     - (every run stays under 1,560)

At seed 2 the reset runs held 0, 0, 3, 2 and 1 tiles. The second SDRAM reset
landed inside a write burst at both seeds.

Before the reset runs used the small frame, reset_host, reset_core,
reset_sdram and reset_all failed at seed 1 and passed at seed 2. In each
failure a tile in tile row 0 was still in a hold slot when the bench gave up
waiting:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Run
     - Seed 1 on the panel timing, 60 us settle
     - Small frame, batch wait
   * - reset_host
     - host bus stalled with 333 bytes left, TILES_DONE 24 of at least 25
     - pass
   * - reset_core
     - TILES_DONE 13 of at least 14, host bus stalled with 724 bytes left
     - pass
   * - reset_sdram
     - tile (7,0) differs from the model
     - pass
   * - reset_all
     - TILES_DONE 18 of at least 20, tiles (11,0) and (28,0) differ
     - pass

The panel receiver used to go on judging the timing for 400 ns after the
frame that sets a pixel reset, and for 50 ns after ``rst_n`` fell. A bench
with that behaviour restored failed reset_all at seeds 1, 3, 5 and 6 with
``de 20 clocks wide``, ``hsync 1 clocks wide`` and ``sync or de changed
between the two edges of one pixel``. The fixed bench passed reset_all at
seeds 1 to 6.

The new checks were each seen to fail on a bad input. A bench whose model
takes one more tile at a batch position than the stream carries failed
reset_core and reset_all with ``batch not in the framebuffer 478.0 us after
the host queue emptied``. A bench that expects one tile more than each batch
failed reset_host at each of its six waits (``TILES_DONE reads 22`` with 23
expected at least), and one that allows one tile fewer after ``rst_n`` failed
reset_all with ``TILES_DONE reads 10, expected 10 to 9``. A bench that
expects H_ACTIVE at 1023 after ``rst_n`` failed reset_all with
``H_ACTIVE after reset reads 00000400, expected 000003ff``.

The sign-off's design and bench checks do not pass on this bench yet. In its
build the RTL does not elaborate, because the four IO corner cells
(``sg13g2_Corner``) have no model among the corner Liberty files. With the
kit's dummy IO Liberty added to the corners in a scratch copy of the
configuration, the design check passed and all eleven runs failed with
tiles reading 0 in the SDRAM model, where the same bench passes with the
kit's IO models. Its ``sdram_dq`` pads there drive the bus while the output
enable is low.

Review findings 7 and 10 to 14 are covered by the scan shift simulation,
sign-off timing and the placement runs, not by this testbench.

Decisions
=========

* A soft reset through the ring lasts one frame spacing (50 ``clk_ring``
  cycles) at least, which is longer than the specified minimum of 8. The
  ``rst_n`` pulse is exactly 8 ``clk_ring`` cycles.
* The reset checks (NOP and ``sdram_dqm`` high, display outputs 0,
  ``host_ready`` low) start 400 ns after the ring sampled the last bit of the
  frame that sets the bit, because the time from that bit to the reset
  inside the design is not specified.
* After a reset, every batch position gets a new intra tile that differs from
  every tile sent there before. Intra tiles do not depend on what was lost, so
  the final framebuffer must match the model, and a tile from before the
  reset that lands after the new one shows as a wrong tile.
* The bench does not wait for a fixed quiet time after a reset. A held tile
  is not counted in ``TILES_DONE`` until its copy, and the next tile for its
  position waits for it in the parser, so the wait ends when the SDRAM model
  holds the new tile at every batch position. The tiles from before the
  reset land first, because a busy position holds the stream and, after a
  core or SDRAM reset, the parser drains. The upper bound on ``TILES_DONE``
  counts the whole previous batch as still open.
* A window that runs past the payload end and matches no code is accepted as
  either ``tile_short`` or ``tile_error``, because the two rules overlap
  there. The builder never makes a context 1 or 2 symbol out of its range.
* The workload and delta runs do not wait for a tile that is still in a hold
  slot at the end, because its copy can wait most of a frame (16.7 ms). Such
  positions are counted and left out of the compare.

Known weaknesses
================

* The rate check of the workload rests on one round of tiles, and the goal
  leaves under 1% of margin above the four-cycle loop.
* The host and core sweeps place the reset at five phases of the host cycle
  and let the core phase follow from the ring and core clock ratio, so not
  every core cycle of a transfer is certain to be hit.
* Contention on ``sdram_dq`` is not detected, because the simulator resolves
  the bus in two states.
* The raster run shows two tile regions per frame. With ``+guard=0`` and
  ``+guard=1`` it still passed (4 frames, 8 regions each), because in its small
  frame a tile write goes in row order and outruns the raster, so the run
  cannot tell a guard that is too short. The frame check itself was seen to
  fail on wrong content while the bench was brought up.
* In the small frame the 12-line guard lasts 25.6 us, less than the longest
  unit that the specification derives (166 us at LANES = 3). The reset runs
  do not check frame content, so they cannot show a unit that overruns the
  guard either.
* The reset runs are not run at the panel timing, where a tile for tile row
  0 can be held for 1.17 ms after scan-out starts.
* Few tiles are held in the reset runs (0 to 7 in a run), and none of them
  forces a tile into a hold slot at the moment of a core reset. Whether the
  copy of a held tile survives a core reset is therefore left to chance.
* A tile from before a reset that lands after the run's last compare is not
  seen.
* The timing of the display is not judged for up to 400 ns before the pixel
  reset is known to be active, so a wrong sync edge in that window is missed.
* The bench does not judge ``sdram_dropped`` after a core reset, and nothing
  checks that ``core_dropped`` is set after a host reset that cuts a packet.
* The lone tiles of the oversize run meet a line fetch at their last rows by
  chance, not by design. With the arbiter's write-data count made one word
  late on an even count, a trial of 40 lone tiles on the fetch frame stalled
  11, 12 and 11 of them for good at seeds 1 to 3. Other frames stalled 0 to 10
  of 40 (H_ACTIVE 160 to 1024), so the catch depends on the frame, and twelve
  tiles are a sample, not a proof.
* The test_mode run sees ``disp_data`` only at 0, so that the data halves
  holding their rising-edge registers in test mode are checked on the
  strobes alone. It shifts no pattern, because the RTL has no chains, and it
  cannot tell the direct domain resets of test mode from the synchronized
  ones.

* A fault of the released RTL shows only at some clock phases, so the
  bench's fixed seeds pass on release 1.0 (run r21). With the host reset
  seen by the stream parser in ``S_DISPATCH``, the tile is dropped but its
  position is still set busy, and the resent tile for that position waits
  for ever (reset_host at seed 1 and 7.692 ns; at 8.695 ns seeds 35, 88 and
  95 of 1 to 300). Release 1.0 keeps it. The 130 MHz grade carries a patch
  of the stream parser for it (run r26), with the directed parser test
  below.
* With a color twice among dictionary entries 0 to 15, a cache hit on the
  later entry moves that entry, as the interface's section Color cache
  states, and the reference model does the same (reset_host at seeds 114,
  123 and 151 meet the case).
* A third fault of the released RTL, ``core_dropped`` set for a tile whose
  last payload byte the parser takes in the cycle in which it sees a host
  reset, shows in no run of the bench, which does not compare that flag
  with the outcome of each host reset. The directed parser test finds it
  (run r27),
  and the grade carries a second parser patch for it.

Mutants
-------

The reset runs check the STATUS drop bits after every reset: after an SDRAM
reset ``core_dropped`` and ``pixel_dropped`` are set and ``sdram_dropped`` is
clear, after a pixel reset with scan-out enabled ``sdram_dropped`` is set and
the other two are clear, a host reset leaves ``sdram_dropped`` and
``pixel_dropped`` clear, and a core reset ``core_dropped`` and
``pixel_dropped``. With these and the malformed additions the sign-off
mutation check caught 25 of 30 mutants of its fixed draw (83.3%, against at
least 85%) and 17 of 20 of its control draw.

The lone tiles of the oversize run were then added for the arbiter's
write-data count (mutant 4 of the fixed draw: bit 0 of ``write_committed +
8`` stuck at 1). That count issues a write burst one word late whenever the
words already claimed are even. A tile's last row is then held until a later
row enters the write FIFO. When the burst before it has drained while a line
fetch held the command slots, and no other tile is in the chip, nothing
follows and the tile never lands. In the check the oversize run failed on it
with ``lone tile (0,7) not in the framebuffer 943.0 us after it was queued``
and then the watchdog. With no mutant the run passed at seeds 1 to 4.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off mutation check (``--only mutants -j 4``)
     - Before, 2026-12-23 17:30
     - After, 2026-12-23 18:47
   * - Fixed draw
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
   * - Control draw
     - 17 of 20
     - 17 of 20
   * - Mutant 4
     - survived
     - caught by oversize, seed 1

The four survivors of the fixed draw, none of which can be seen at the pins:

* Lane 2's length-8 compare with bit 0 of the window held at 1. The parser
  writes that limit as a sum shifted left by 4, so it is a multiple of 16 and
  also resets to 0. For an even limit the mutated compare agrees with the
  original for every window, so no stream can tell them apart. No proof of
  this across the parser and the lane finished in the check.
* The combiner's reference room limit one lower (110 instead of 111 words
  owed). A lane waits one more word before its next reference request, which
  moves only the cycle and order of reference reads. The specification fixes
  neither.
* Lane 2's table RAM enable held on. The table output register takes the RAM
  data in every cycle, but each use of it (the symbol in the fourth cycle of
  a code, the dictionary word two cycles after its index, the color cache
  load) follows an enabled read at the edge before. The extra reads only
  change the RAM output in cycles in which nothing reads it. Not proved.
* Lane 1's clock gate held open. The enable includes the lane's busy term,
  which covers every register that can still change (descriptors, tile
  state, pool, tile RAM port, table RAM port and status pulses). The
  registers that load in every cycle (the tile and table RAM output
  registers and the cache fetch pair) load values that are stable while the
  lane is idle. A reading of the lane's registers found none other that can
  change while the enable is low, and no earlier run or probe found one. Not
  proved.

In the control draw the survivors are the loss of a second ``core_dropped``
event while the bit is already set, ``tile_words`` not loaded in the parser's
check state (only the lane choice and waiting time change), and ``phy_dq``
loaded in every cycle (the output enable loads with it, so the pads never
drive a changed value).

On the current RTL the check caught 25 of 30 of the fixed draw again. One
survivor was the ``test_mode`` pad read as 0, which no run could see, since
every run held ``test_mode`` low. The test_mode run was added for it. With
the pad's input tied to 0 in a scratch copy of the RTL, the run failed with
``disp_clk is 0 with clk_core 1`` at each of its 2,015 rising edges and
``0 display frames in 50.0 us of scan-out in test mode``. Its other checks
were each seen to fail on a bad input of their own:

* a first form of the run required the scan chain ends to read 0, which
  holds only in the RTL, where they are tie cells. The gate-level simulation
  of the ECO's routed netlist in run r18 failed it (``scan outputs
  disp_data[3:0] read 0010``, a chain end on a flop that resets to 1), so the
  run now requires only that they are known. The gate-level simulation of
  the frozen routed netlist then failed the panel receiver's blanking check
  (``display data not zero in blanking``) for the same reason, so in this
  run the receiver leaves bits 3:0, which test mode gives to the scan
  outputs, out of its data checks;
* with the test mode selects of the display output muxes held high instead
  of low, ``display output changed 25.000 ns after the rising clk_core edge``
  67 times, and the panel receiver reported ``sync or de changed between the
  two edges of one pixel``.

The unchanged RTL passed the run in the simulator at seed 1 (91.8 us
simulated), and workload and reset_pixel still passed there.

In the sign-off's bench and mutation checks (``--only bench,mutants -j 2``)
all twelve runs passed, and the test_mode run took 0.06 s in the bench that
check built. The mutation check caught 26 of 30 of the fixed draw (86.7%,
against at least 85%) and 17 of 20 of the control draw (85%). The test_mode
run caught the pad mutant and, in the control draw, the ring's write of
H_TOTAL held off. The survivors are the four of the fixed draw and the three
of the control draw described above.

ECO
===

The saturating-delta ECO patches the testbench with the RTL: the reference
model and the stream builder both clamp each channel of a delta pixel at 0
and at its maximum, since the builder tracks the color cache from the pixels
it means to code. The patched bench passed all eleven runs on the patched RTL
(sign-off bench check of the ECO configuration, 18 of 18 items, 46 s). With
the unpatched ``delta_channel`` put back into the patched copy, 8 of the 11
runs failed, among them delta (``tile (9,2) pixel (19,0) is 00004abd in
SDRAM, model 00004aa0``), dispatch, malformed and the panel checks of raster
and reset_pixel. The ECO's whole sign-off run repeats the bench on both of its
netlists and draws mutants from the patched RTL (runs/).

Repairs after release 1.0
=========================

The repaired databases' bench is the release bench with two model changes,
applied as patches with the RTL repairs. The SDRAM model registers each
command at the part's ``sdram_clk`` edge and drives word 0 of a READ
launched at edge k from 6.0 ns after edge k + 3 to 2.5 ns after edge k + 4,
as a CAS latency 3 part does, where it used to drive it one edge later. It
also checks BURST TERMINATE (the part stops where a CAS latency 3 part
stops), ``sdram_dqm`` (read masking two cycles late, write masking at once),
a WRITE while read data are still due, the chip and the part driving
``sdram_dq`` at once, tMRD and tRFC before every command, and the
initialization order. Each of these checks failed on a broken RTL copy
(``READ_TO_WRITE`` 0, ``INIT_WAIT`` 9,000, ``sdram_dq`` driven at BURST
TERMINATE, tRFC 6). With the corrected model, 8 of the twelve runs fail on
the RTL without the read delay repair, every word taken being the next
column's (framebuffer compares of delta, malformed and oversize, the panel
checks of raster and reset_pixel, and the batches of reset_host, reset_core
and reset_all). The reference model now ends a tile short on a window that
matches no length with fewer than 12 bits left, where it accepted either
status bit.

The twelve runs pass on the repaired RTL with both models (sign-off bench
check, 19 of 19 items, run r31), with the same workload figures as the
release (12,317 cycles, 9.561 Mpixel/s a lane). The directed runs of each
repair are in ``make check-repairs`` (doc/checks.rst), outside the sign-off
bench, which holds twelve runs at most and never looks inside the design.

Known weaknesses of the bench found with the repairs:

* workload, dispatch and test_mode read nothing back from the SDRAM, so a
  read fault shows only in the other nine runs.
* In the small frame of reset_sdram and reset_pixel a unit can take 43 to
  46 us against a guard of 12 short lines (25.6 us), so a unit for tile
  row 1 that starts legally still writes rows while the fetch line crosses
  them. The panel checks did not flag it. The guard of the specification
  is derived for the panel's 26.67 us lines, where 12 lines cover a unit.
* The reference model keeps code offsets and indices modulo 256 where the
  interface says modulo the count. Well-formed tables never meet the
  difference.
* By reading, a lane blocked for more than about 15 cycles while the
  combiner sends zero words would wrap the lane's 4-bit count of missing
  reference words. The longest block found is one interrupted row read of
  at most 8 words and a register stage.
* The runs draw their streams and their clock phases from one random
  process, and a run's ``+seed`` may change only the phases. This was seen
  for the host_reset_bytes run, which now reseeds its own process, and not
  checked for the others.
* Per-byte read masking and a READ cut by another READ are modelled but
  never used by the chip. The rule that ``sdram_dqm`` is high for a write
  word outside a burst cannot be seen at the pins. The mutant tMRD 1
  survives, since the controller's last initialization state waits anyway.
* Verilator stops a run at the model's first ``$error`` without the
  bench's summary line. Sign-off still fails the run.
* host_ready_core_reset reports which cells of its 4 by 4 grid of
  ``clk_host`` and ``clk_core`` phases its 16 resets reached but does not
  require every cell, since clock drift fills the grid with any stepping.
  Zero-delay RTL never resolves a synchronizer input one edge late, which
  would only put the core reset further behind the closed port. The end of
  its watch is the ``stream_start`` frame, found from the host driver's
  blocked flag.
* ``crossing_reset_tb`` has no host port, so its core soft resets pass
  straight back from the host clock and enter the core up to two
  ``clk_host`` edges earlier than in the chip. ``host_reset_discard_tb``
  and host_ready_core_reset run the real host port.
* A copy of the crossing reset block whose link reset does not wait for
  the far side's passes ``host_reset_discard_tb``. ``crossing_reset_tb``
  fails it.
