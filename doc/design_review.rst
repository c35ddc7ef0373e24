==========================
hamlet-fbdec design review
==========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
recomputed its budgets, and reported only faults they could show with a
failing case. The plan was fixed, and a second review of the fixed plan found
five more cases. Every fix below is part of the specification
(hamlet-fbdec specification) and the interface (hamlet-fbdec interface).

The covering runs are testbench runs (workload, raster, dispatch, malformed,
oversize, delta, and the reset runs reset_host, reset_core, reset_sdram,
reset_pixel and reset_all), the scan shift simulation, and
layout runs (the placement run, the floorplan check script, and sign-off
timing at the slow and fast corners). The states are those of the testbench
at commit 81f202c and of the layout runs r02 and r03.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - 1
     - A finished tile under the raster sat at the head of a single request
       queue for up to 0.9 ms and blocked all lanes behind it. With about
       5.4% of scattered tiles held, literal throughput fell to 20 to
       31 Mpixel/s.
     - high
     - A request queue per lane, write data read only after a grant, dispatch
       to any lane with room, and SDRAM hold slots that the arbiter copies
       once the row is clear.
     - workload, raster (every frame checked for half-updated tiles)
     - passes: workload (9.56 Mpixel/s a lane), raster (four frames)
   * - 2
     - With room for one tile only, row 0 of the next tile waited for the
       last write-back, which waited behind a scan-out line. This cost about
       4 us per 107 us tile against a 0.9 us budget (about 37 Mpixel/s).
     - high
     - Tile buffer split into a 36-row pixel pool with four spare rows and a
       28-row payload ring. Scan-out bursts of at most 128 words.
     - workload, with a check that no lane waits on write-back
     - passes: workload (9.56 Mpixel/s a lane)
   * - 3
     - A flop in front of the table RAM address added a cycle to the code
       loop on top of the macro's own address register. A literal pixel
       took 15 cycles (30.7 Mpixel/s).
     - high
     - The symbol index drives the table RAM address directly, the one SRAM
       input not from a flop.
     - workload (assertion of four cycles per code), placement run (code
       loop timing at slow)
     - passes in the bench (assertion); clk_core +1.22 ns at placement (r03); sign-off timing not run
   * - 4
     - The color cache carried colors from one tile to the next in a lane, so
       a cache hit decoded differently at another LANES or after a core
       reset.
     - medium
     - The cache is loaded from dictionary colors 0 to 15 at the start of
       every tile.
     - dispatch (one stream at two dispatch patterns against the model)
     - passes: dispatch
   * - 5
     - With the pixel domain in reset the fetch line stayed in one tile row.
       The first tile for that row waited forever and then blocked all
       lanes and ``host_ready``.
     - medium
     - The guard applies only while scan-out runs, and the fetch line is idle
       outside the frame otherwise.
     - reset_pixel
     - passes: reset_pixel
   * - 6
     - A core reset set the host FIFO read pointer to 0 against a write
       pointer of 13, and the parser read stale bytes. A pixel reset put the
       line buffer ping-pong out of step.
     - high
     - Each crossing is reset by the OR of both sides' resets, synchronized
       into each side. The side that stays up drops its partial work and sets
       a status bit.
     - reset_host, reset_core, reset_sdram, reset_pixel and reset_all
       (which also sweeps the reset over a transfer between clocks), at the
       minimum reset length, each with an access in the
       first cycle after the reset
     - passes: reset runs at seeds 1 and 2
   * - 7
     - Shifting through the reset synchronizers and soft reset bits cleared
       the chains while they were being loaded.
     - high
     - In test mode each domain reset is ``rst_n``, through a mux after the
       synchronizer and the soft reset.
     - scan shift simulation through each chain
     - passes: scan shift check, four chains of 3,302 to 3,303 flops on the
       placed netlist of r03
   * - 8
     - A reset of the SDRAM domain during a page write left the part writing
       the open row through the whole initialization wait.
     - medium
     - ``sdram_dqm`` resets high, and each initialization starts with
       PRECHARGE ALL.
     - reset_sdram, inside a write burst, with the SDRAM model checking the
       framebuffer
     - passes: reset_sdram
   * - 9
     - A payload length that did not match its codes hung the lane, and then
       the parser at the next table packet.
     - medium
     - Decode ends at the byte count or at 1,024 pixels. Missing pixels keep
       the reference, leftover bytes are dropped, and a status bit is set.
     - malformed (short and long payloads, each followed by a table packet)
     - passes: malformed
   * - 10
     - With a 1.75 ns capture offset, SDRAM read capture missed setup at the
       slow corner by 0.24 to 0.36 ns once the falling input pad delay and
       the derate were counted.
     - high
     - Capture offset of at least 2.5 ns at slow, with a feedback clock from
       the ``sdram_clk`` pad as the fallback.
     - sign-off timing of ``sdram_dq`` inputs at slow and fast
     - open: capture leaf of about 2.85 ns built in a clock tree trial; sign-off timing not run
   * - 11
     - A display delay chain of a quarter period (8.5 ns at slow) broke hold
       at the slow corner by 0.55 ns.
     - medium
     - Aim at 4.6 ns typical, between 2.9 ns fast and 8.0 ns slow, bounded by
       minimum and maximum delay constraints.
     - sign-off timing of the display outputs on both edges at slow and fast
     - open: setup at the fast corner misses by 0.16 ns (run r08; see row
       21)
   * - 12
     - A 2,480 um die overlapped the IO cells by 30 um once the kit's 70 um
       bond pads and seal ring offset were counted.
     - medium
     - Die of about 2,610 um for a 1,900 um core.
     - floorplan check script, placement run
     - passes: floorplan check (r03, die 2,820 um)
   * - 13
     - Lane bands of 310 um left a 39 um strip of logic under the tile RAM
       pins, about 75% dense before hold buffers and ECO space.
     - medium
     - Bands of about 360 um and a north strip of about 160 um.
     - placement run (local density and congestion of each band)
     - passes at placement (bands at 49.6 to 54.1%, r03); open at global route (overflow)
   * - 14
     - With a tile RAM against the west core edge, seven ``sdram_dq`` pads
       faced the macro and their capture flops could not sit beside them.
     - medium
     - A 70 um channel between the west core edge and the lane macros.
     - placement run (distance from each ``sdram_dq`` pad to its capture
       flop), floorplan check script
     - passes at placement (capture flops 41 to 47 um from their pads, r02)
   * - 15
     - The plan lost only one row burst between delta tiles, but the
       reference fetch ranked behind the other 31 write bursts, and delta
       streams need 227 MB/s of a 200 MB/s part.
     - low
     - A lane's reference read of row r follows its own write of row r, and
       delta streams are stated as SDRAM-bound near 24 Mpixel/s.
     - delta (reports its rate)
     - passes: delta prints 40.5 Mpixel/s

The review found sound the pad counts and sides, the macro area and the 52%
arithmetic, the SRAM pin sides and orientations, SRAM access against the core
cycle, the host bus budgets, SDRAM command output setup, line buffer rates,
refresh, the bank interleave of tile rows and the cell estimates. Static IR
drop was not shown to fail. It depends on the strap widths (specification,
section Power grid).

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - 16
     - A tile with more than 1,792 payload bytes never fit any payload ring,
       and the parser waited for room forever.
     - high
     - Such a tile goes to the next idle lane with an empty ring, and the
       parser streams its payload as the ring frees up.
     - oversize
     - passes: oversize
   * - 17
     - After a reset of the core or SDRAM domain alone, the position
       scoreboard and the hold slots disagreed. A late completion could
       clear the busy bit of a newer tile at that position.
     - high
     - No dispatch after such a reset until the lanes and combiner are
       drained and the SDRAM domain reports quiet, then the whole scoreboard
       is cleared.
     - reset_core, reset_sdram
     - passes: reset_core, reset_sdram
   * - 18
     - One hold slot per lane cost about 2.2% of throughput, more than the
       0.9% margin, whenever a second tile was held in the same window.
     - medium
     - Four hold slots per lane.
     - workload, raster
     - passes: workload, raster
   * - 19
     - After a host or core reset alone, the parser restarted in the middle
       of a packet and could not find the next header.
     - high
     - ``host_ready`` stays low after such a reset until the driver writes
       ``CONTROL.stream_start`` through the ring, and the next byte is a
       packet start.
     - reset_host, reset_core
     - passes: reset_host, reset_core
   * - 20
     - Tile row 0 had no guard lines, so a row 0 tile could be written while
       line 0 was fetched, in particular right after scan-out was enabled.
     - medium
     - The fetch line counts through vertical blanking, the last guard lines
       of blanking are row 0's guard, and scan-out starts at the first of
       them.
     - raster, reset_pixel
     - passes: raster, reset_pixel; the raster run cannot tell a guard that is too short (verification notes)

Changes from the derivations
============================

Deriving the specification changed three rules beyond the reviewed plan.
They have not been reviewed yet.

* A started unit (tile write or hold slot copy) can take 64 turns of a round
  robin over all lanes, so two guard lines did not cover it. The copy engine
  now takes a turn in the lane round robin instead of ranking after it, and
  ``GUARD`` resets to 12 lines (specification, section Guard length).
  Covered by the raster and delta runs.
* The drain after a core or SDRAM reset also waits for the lanes and the
  combiner to empty, and ``sdram_quiet`` includes an empty completion FIFO,
  so no completion from before the reset can arrive after the scoreboard is
  cleared. Covered by reset_core and reset_sdram.
* A host reset that cuts an accepted tile completes its payload with zero
  bytes, so the lane holding it does not wait forever. Covered by
  reset_host.

Findings from sign-off
======================

The first whole sign-off run showed one more fault of the plan's output
structure. Its fix changes the DDR output stage, and it has not been
reviewed by anyone outside the design.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - 21
     - The display registers were loaded on the rising edge, the same edge
       at which their DDR mux switched to them, so a port changed twice, the
       second time a clock tree and clock-to-output later. Scan output gates
       behind the muxes delayed bits 3:0 by about 1 ns more. Setup at
       ``disp_clk`` missed by 1.15 ns at the fast corner (run r07).
     - medium
     - Each half is loaded on the edge that turns its mux input away, the
       scan outputs enter ahead of the DDR muxes, and the chain has 13 cells.
     - sign-off timing of the display outputs; workload, raster and
       reset_pixel for the pixel order
     - open: setup at the fast corner misses by 0.21 ns (run r09; 0.16 ns
       in r08, from -1.15 ns in r07), because the pad's faster falling edge
       and the chain's spread leave no cell count that fits both corners;
       the testbench runs pass. Closed by the output stage change below
       (run r15)

Review of the output stage change
=================================

The change after run r12 (select muxes held low in test mode, no
``clock_on_reg``, every output's cells beside its pad, a trimmed chain) was
reviewed by a reviewer outside the design who had only the requirements, the
specification, the interface and the change. It found no fault it could show
outright. Its findings and their state:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - 22
     - A shorter chain moves margin away from setup at the fast corner, which
       had missed by 0.12 ns; whether the new placement wins it back depends
       on routed figures.
     - medium
     - The trim is chosen from the routed sign-off slacks of the new
       placement, at both edges and both corners.
     - sign-off timing of the display outputs, func and shift
     - closed (run r15)
   * - 23
     - The cells placed beside a pad have no check against the north-east
       keep-out, and a display pad near it would put them inside.
     - medium
     - The placement stage stops when a display cell lands on any placement
       blockage. The display pads end 46 um south of the keep-out.
     - placement stage, floorplan check (keep-out cells)
     - closed
   * - 24
     - The specification still described the old chain, the scan outputs on
       both halves and blank display outputs in a pixel reset while
       ``disp_clk`` now runs.
     - low
     - Sections Display delay chain, Test, Resets and RTL freeze follow the
       change.
     - reading
     - closed
   * - 25
     - Constraints, scripts or probes that name the removed muxes or
       ``clock_on_reg`` would match nothing.
     - low
     - The project was searched for the old names; only documents held them,
       and they were changed.
     - sign-off exceptions and sdc checks, CI's early run
     - closed

The reviewer found these sound: the clock sense of ``disp_clk`` through the
mux with inputs tied to 0 and 1 (only the positive-unate select arc stays
enabled), the equal select muxes in the data and clock paths, the outputs
and the shift budget in test mode, a pixel reset alone with ``disp_clk``
running and the strobes low, the four-state case, and the removal of the
layout-only constraints. It could not decide whether a chain may end on a
falling-edge flop (the scan stitching puts those flops at the start of chain
0, and the shift timing of run r15 passes) or how large the clock skew
across the 15 select muxes is (covered by the routed sign-off timing).
