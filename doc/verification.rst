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
  while the pixel domain is in reset.
* Framebuffer: at the end of each run (and after each reset) every one of
  the 608 tile positions is read from the SDRAM model through the address map
  and compared with the model, untouched positions included.
* STATUS: the tile and packet bits the model expects, and no others, then
  cleared by writing 1.

Runs
====

The run times are wall-clock seconds from the last full set of runs on the
committed RTL (LANES = 3, seed 1). The bench was built as the sign-off builds
it (Verilator 5.046, ``--binary --timing``, the kit's cell, IO and SRAM
models), and the runs went one after another on one CPU of the build machine. Together they take 46.4 s, which is
over the 40 s budget (see Simulation speed).

.. list-table::
   :header-rows: 1
   :widths: 14 56 15 15

   * - Run
     - What it checks
     - Review finding
     - Time
   * - workload
     - Literal tiles at scattered positions, 8.9 bits a pixel, scan-out at the
       panel timing. Rate of tile pixels written to SDRAM between two whole
       rounds of ``LANES`` tiles (figures ``mpixel_s``, ``cycles``, ``lanes``),
       against 9.5 Mpixel/s per lane. A lane that waits on write-back or a
       code loop longer than four cycles shows as a lower rate.
     - 1, 2, 3
     - 2.2
   * - raster
     - Small frame (H_ACTIVE 64, H_TOTAL 96, V_ACTIVE 32, V_TOTAL 56, GUARD
       12) so frames come every 119 us. Tiles in tile rows 0 to 2, intra and
       delta, scan-out enabled while tiles are being written. Every frame's
       tile regions must each equal one whole version of that tile, never
       older than the previous frame's. Needs at least one held tile and no
       late line after the first frame.
     - 1
     - 3.8
   * - dispatch
     - Ten cache-heavy tiles sent three times: plain, with 30% valid gaps after
       a table packet and one extra tile, and reversed after two extra tiles,
       so each tile meets another lane. Framebuffer at FB_ROW 1024 and
       HOLD_ROW 2048. All three copies must match each other and the model.
     - 4
     - 4.3
   * - malformed
     - Register reset values, widths, unused addresses, frames for other nodes.
       Then one status bit at a time: short payload, long payload, code past
       the code space, symbol without a meaning, bad type bytes, positions out
       of range (payload consumed, TILES_DONE unchanged), empty delta payload,
       and short and long tiles straight into a table packet.
     - 9
     - 3.8
   * - oversize
     - Noise tiles of 2,048 bytes and one of 3,548 bytes with a long tail,
       beside short tiles and a delta tile cut halfway.
     -
     - 1.7
   * - delta
     - Delta tiles on written and untouched positions, scan-out at the panel
       timing. Figure ``delta_mpixel_s`` from the first delta packet to the
       last delta tile written.
     - 15
     - 3.7
   * - reset_host
     - Host soft reset in mid-traffic, then five more with the reset frame
       moved one ring cycle at a time (4.2 ns steps over the host cycle) with
       bytes crossing the host FIFO. ``host_ready`` low from the reset to
       ``stream_start``, ``stream_stopped`` set, the stream restarted with a
       table packet and the lost tiles sent again.
     - 6
     - 7.2
   * - reset_core
     - The same for the core domain.
     - 6
     - 2.6 (stops)
   * - reset_sdram
     - SDRAM soft reset during write traffic until one lands inside a write
       burst (up to three). Nothing written from shortly after the reset to the
       next PRECHARGE ALL, which must be the first command, then a full init.
       Lost tiles sent again.
     - 8
     - 7.4
   * - reset_pixel
     - Small frame as in raster. A 300 us pixel reset while tiles under the
       frozen raster must complete, then one at the minimum length in
       mid-traffic. Outputs 0 in reset, display timing and every tile region
       checked again after it.
     - 5
     - 6.6
   * - reset_all
     - ``rst_n`` low for 8 ``clk_ring`` cycles in mid-traffic, a ring read whose
       start bit is sampled at the fourth rising edge after the release, then
       all four soft reset bits together at a random point of the stream.
     - 6
     - 3.2 (stops)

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
  fixed half periods, and ``clk_core`` falls back to steps of 1 ns down to
  1 ps for a ``+period_ns`` other than 8.695. Long waits are loops of 1 us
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
against 3.10 s), inside the spread, so the kit's models stay. Runs were not
merged, so every run still pays its own SDRAM init.

Results
=======

From the last full set of runs, LANES = 3, seed 1:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Value
     - Run
   * - ``mpixel_s``
     - 28.68
     - workload (9.56 per lane against 9.5; 12,317 core cycles for one round,
       12.03 cycles a literal pixel)
   * - ``delta_mpixel_s``
     - 27.11
     - delta
   * - held tiles
     - 7
     - raster, 4 frames and 8 tile regions checked
   * - longest refresh gap
     - 1,497 cycles
     - delta (every run stays under 1,560)

Runs reset_core, reset_sdram and reset_all fail on the design as it stands:

* reset_core: ``STATUS.stream_stopped`` reads 0 (STATUS 0x50) 20 us after a
  core soft reset, and after the next core reset the lane assertion
  ``stage_4_follows_3`` fails at 560.9 us, which stops the run.
* reset_sdram: the SDRAM model sees nothing written after the reset and
  PRECHARGE ALL first, but the stream then stalls (898 bytes left on the host
  bus, TILES_DONE 3 where at least 19 tiles should be done) and 13 tiles
  differ from the model.
* reset_all: the ``rst_n`` part passes. After all four soft resets together
  ``stream_stopped`` reads 0 (STATUS 0x10), and the lane assertion
  ``stage_2_follows_start`` fails at 589.2 us.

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
* After a reset, only intra tiles are sent again, because they decode the same
  every time, so the final framebuffer must match the model whichever tiles
  were lost.
* A window that runs past the payload end and matches no code is accepted as
  either ``tile_short`` or ``tile_error``, because the two rules overlap
  there. The builder never makes a context 1 or 2 symbol out of its range.
* The workload and delta runs do not wait for a tile that is still in a hold
  slot at the end, because its copy can wait most of a frame (16.7 ms). Such
  positions are counted and left out of the compare.

Known weaknesses
================

* All runs take 46.4 s together, over the 40 s budget. The delay cell model
  takes about half of that (see Simulation speed).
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
