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
timing at the slow and fast corners). The states of rows 1 to 25 are those of
release 1.0 (commit 651a0fa). Its sign-off runs r17 to r20 built the same two
databases, the frozen design and the ECO, and gave the same figures, so a state
names r20, or the earlier run that gave a figure no release run records. In
r20 all twelve testbench runs passed in the sign-off bench check and on both
netlists in the gate-level simulation (24 of 24), for both databases.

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
     - passes: workload, 9.561 Mpixel/s a lane over 12,317 cycles;
       raster, four frames checked (r20)
   * - 2
     - With room for one tile only, row 0 of the next tile waited for the
       last write-back, which waited behind a scan-out line. This cost about
       4 us per 107 us tile against a 0.9 us budget (about 37 Mpixel/s).
     - high
     - Tile buffer split into a 36-row pixel pool with four spare rows and a
       28-row payload ring. Scan-out bursts of at most 128 words.
     - workload, with a check that no lane waits on write-back
     - passes: workload, 9.561 Mpixel/s a lane (r20)
   * - 3
     - A flop in front of the table RAM address added a cycle to the code
       loop on top of the macro's own address register. A literal pixel
       took 15 cycles (30.7 Mpixel/s).
     - high
     - The symbol index drives the table RAM address directly, the one SRAM
       input not from a flop.
     - workload (assertion of four cycles per code), placement run (code
       loop timing at slow)
     - passes: the bench's assertion (r20); sign-off setup at slow met,
       +0.597 ns on the worst path of all clocks (r20). The code loop
       missed by 0.687 ns in r10, before the route fix stage
   * - 4
     - The color cache carried colors from one tile to the next in a lane, so
       a cache hit decoded differently at another LANES or after a core
       reset.
     - medium
     - The cache is loaded from dictionary colors 0 to 15 at the start of
       every tile.
     - dispatch (one stream at two dispatch patterns against the model)
     - passes: dispatch (r20)
   * - 5
     - With the pixel domain in reset the fetch line stayed in one tile row.
       The first tile for that row waited forever and then blocked all
       lanes and ``host_ready``.
     - medium
     - The guard applies only while scan-out runs, and the fetch line is idle
       outside the frame otherwise.
     - reset_pixel
     - passes: reset_pixel (r20)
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
     - passes: the five reset runs (r20)
   * - 7
     - Shifting through the reset synchronizers and soft reset bits cleared
       the chains while they were being loaded.
     - high
     - In test mode each domain reset is ``rst_n``, through a mux after the
       synchronizer and the soft reset.
     - scan shift simulation through each chain
     - passes: scan shift check of the routed netlist, four chains of
       3,301 to 3,304 flops, 7 lockup latches, no mismatch (r20)
   * - 8
     - A reset of the SDRAM domain during a page write left the part writing
       the open row through the whole initialization wait.
     - medium
     - ``sdram_dqm`` resets high, and each initialization starts with
       PRECHARGE ALL.
     - reset_sdram, inside a write burst, with the SDRAM model checking the
       framebuffer
     - passes: reset_sdram (r20)
   * - 9
     - A payload length that did not match its codes hung the lane, and then
       the parser at the next table packet.
     - medium
     - Decode ends at the byte count or at 1,024 pixels. Missing pixels keep
       the reference, leftover bytes are dropped, and a status bit is set.
     - malformed (short and long payloads, each followed by a table packet)
     - passes: malformed (r20)
   * - 10
     - With a 1.75 ns capture offset, SDRAM read capture missed setup at the
       slow corner by 0.24 to 0.36 ns once the falling input pad delay and
       the derate were counted.
     - high
     - Capture offset of at least 2.5 ns at slow, with a feedback clock from
       the ``sdram_clk`` pad as the fallback.
     - sign-off timing of ``sdram_dq`` inputs at slow and fast
     - closed: sign-off timing of the ``sdram_dq`` inputs passed at slow
       and fast (r20). The worst functional hold, +0.056 ns at fast, is on
       ``sdram_dq``. Capture leaves 2.81 and 3.32 ns over the
       ``clk_sdram`` mean in the layout's own estimate (r20)
   * - 11
     - A display delay chain of a quarter period (8.5 ns at slow) broke hold
       at the slow corner by 0.55 ns.
     - medium
     - Aim at 4.6 ns typical, between 2.9 ns fast and 8.0 ns slow, bounded by
       minimum and maximum delay constraints.
     - sign-off timing of the display outputs on both edges at slow and fast
     - closed: setup at fast +0.172 ns and hold at slow +0.187 ns on the
       falling ``disp_clk`` edge since run r15, kept through r20 (see
       row 21)
   * - 12
     - A 2,480 um die overlapped the IO cells by 30 um once the kit's 70 um
       bond pads and seal ring offset were counted.
     - medium
     - Die of about 2,610 um for a 1,900 um core.
     - floorplan check script, placement run
     - passes: floorplan check, the locked 2,820 um die, 21 pads a side,
       keep-out clean (r20)
   * - 13
     - Lane bands of 310 um left a 39 um strip of logic under the tile RAM
       pins, about 75% dense before hold buffers and ECO space.
     - medium
     - Bands of about 360 um and a north strip of about 160 um.
     - placement run (local density and congestion of each band)
     - passes: utilization 52.9% at placement with every band within the
       floorplan check's density limit, 52.2% after routing, 0 overflow
       and 0 router markers (r20)
   * - 14
     - With a tile RAM against the west core edge, seven ``sdram_dq`` pads
       faced the macro and their capture flops could not sit beside them.
     - medium
     - A 70 um channel between the west core edge and the lane macros.
     - placement run (distance from each ``sdram_dq`` pad to its capture
       flop), floorplan check script
     - distance not measured since r05 (46 to 54 um); the floorplan check
       passes (r20) and the read capture passes sign-off timing (row 10)
   * - 15
     - The plan lost only one row burst between delta tiles, but the
       reference fetch ranked behind the other 31 write bursts, and delta
       streams need 227 MB/s of a 200 MB/s part.
     - low
     - A lane's reference read of row r follows its own write of row r, and
       delta streams are stated as SDRAM-bound near 24 Mpixel/s.
     - delta (reports its rate)
     - passes: delta, 40.51 Mpixel/s (r20)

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
     - passes: oversize (r20)
   * - 17
     - After a reset of the core or SDRAM domain alone, the position
       scoreboard and the hold slots disagreed. A late completion could
       clear the busy bit of a newer tile at that position.
     - high
     - No dispatch after such a reset until the lanes and combiner are
       drained and the SDRAM domain reports quiet, then the whole scoreboard
       is cleared.
     - reset_core, reset_sdram
     - passes: reset_core, reset_sdram (r20)
   * - 18
     - One hold slot per lane cost about 2.2% of throughput, more than the
       0.9% margin, whenever a second tile was held in the same window.
     - medium
     - Four hold slots per lane.
     - workload, raster
     - passes: workload, raster (r20)
   * - 19
     - After a host or core reset alone, the parser restarted in the middle
       of a packet and could not find the next header.
     - high
     - ``host_ready`` stays low after such a reset until the driver writes
       ``CONTROL.stream_start`` through the ring, and the next byte is a
       packet start.
     - reset_host, reset_core
     - passes: reset_host, reset_core (r20)
   * - 20
     - Tile row 0 had no guard lines, so a row 0 tile could be written while
       line 0 was fetched, in particular right after scan-out was enabled.
     - medium
     - The fetch line counts through vertical blanking, the last guard lines
       of blanking are row 0's guard, and scan-out starts at the first of
       them.
     - raster, reset_pixel
     - passes: raster, reset_pixel (r20); the raster run cannot tell a
       guard that is too short (verification notes)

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
     - closed by the output stage change below: setup at fast
       +0.172 ns and hold at slow +0.187 ns since run r15, kept through
       r20. Before it the miss was -1.15 ns (r07), -0.16 ns (r08),
       -0.21 ns (r09) and -0.12 ns (r11 and r12)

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
     - closed: func setup at fast +0.172 ns, hold at slow +0.187 ns, the
       display outputs met in shift (run r15, kept through r20)
   * - 23
     - The cells placed beside a pad have no check against the north-east
       keep-out, and a display pad near it would put them inside.
     - medium
     - The placement stage stops when a display cell lands on any placement
       blockage. The display pads end 46 um south of the keep-out.
     - placement stage, floorplan check (keep-out cells)
     - closed: the release placement ran through, and the floorplan check
       reads the keep-out clean (r20)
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
     - closed: 17 exceptions, all matching, no layout-only constraints; the
       exceptions and sdc checks passed in sign-off and in CI's early run
       (r20)

The reviewer found these sound: the clock sense of ``disp_clk`` through the
mux with inputs tied to 0 and 1 (only the positive-unate select arc stays
enabled), the equal select muxes in the data and clock paths, the outputs
and the shift budget in test mode, a pixel reset alone with ``disp_clk``
running and the strobes low, the four-state case, and the removal of the
layout-only constraints. It could not decide whether a chain may end on a
falling-edge flop (the scan stitching puts those flops at the start of chain
0, and the shift timing of run r15 passes) or how large the clock skew
across the 15 select muxes is (covered by the routed sign-off timing).

Review of the 130 MHz grade
===========================

One reviewer with no part in the plan of the 130 MHz grade
``hamlet_fbdec_130``, given the requirements, the plan and the released
project, worked the grade's budgets, testbench, constraints and limits
through at 7.692 ns. Its findings are numbered on from the earlier ones, and
their states name the runs still to cover them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - 26
     - The testbench had a constant-delay core clock only for the 4,348 ps
       half period of 8.695 ns. At 7.692 ns each half cycle of 3,846 ps was
       built from 21 small delays, and the runs took five to six times as
       long, far past the bench's 40 s.
     - medium
     - A constant-delay clock for the grade's half period of 3,846 ps in the
       testbench.
     - bench time of all twelve runs at 8.695 and 7.692 ns (run r21)
     - closed: the twelve runs took 39.5 s at 7.692 ns and 36.1 s at
       8.695 ns on an idle machine (r21)
   * - 27
     - The bench's throughput check stayed at 9.5 Mpixel/s a lane. At
       7.692 ns a mutant that adds one stall cycle to every literal pixel
       gives about 10.0 a lane and passes.
     - medium
     - The goal scales with the core period: 9.5 x 8.695 / period a lane,
       10.74 at 7.692 ns.
     - the mutants check of the grade at its clock, and a stall mutant seen
       to fail at 7.692 ns (run r21)
     - closed: the stall mutant fails at 9.98 Mpixel/s a lane (r21), and
       the grade's mutants check at 7.692 ns caught 26 of 30 and 17 of 20
       once the grade carried the parser patch (r26)
   * - 28
     - The core period stood in four places of the constraints: the clock,
       its setup uncertainty, the crossing bounds and the ``rst_n``
       assertion bound. A grade that changed only the clock would keep the
       crossings and the reset bound at 8.695 ns, 1.0 ns past its cycle, and
       no sign-off check reads those bounds.
     - medium
     - One variable, ``core_period`` (``CORE_PERIOD``, 8.695 by default),
       from which all four follow. The release databases are rebuilt and
       must keep their checksums, and the grade's hand-off SDC holds no
       8.695, which the project's check ``scripts/check_sdc_period.tcl``
       shows by evaluating that SDC.
     - rebuild of the release databases compared by checksum (run r22);
       the SDC period check of the grade's hand-off SDC
     - closed: frozen and ECO DEF and GDS equal release 1.0's (r22); the
       grade's hand-off SDC states 7.692 ns and holds no 8.695
   * - 29
     - The grade's first stated purpose, a full panel at 60 Hz
       (36.9 Mpixel/s), is out of reach: three lanes at 130 MHz give at most
       32.5 Mpixel/s.
     - low
     - The grade's purpose is stated as 13% more decode rate, 10.74 Mpixel/s
       a lane (32.4 at three lanes).
     - none needed
     - closed: the grade's limits ask 10.74 Mpixel/s a lane
   * - 30
     - The tile RAM margin is 0.20 ns, not 0.25 ns, at the tree's 0.16 ns
       clock slew. And a late capture leaf that is not a clock gate is not
       set apart by the scan stitching, so its scan links need a hold check
       in shift.
     - low
     - The budget corrected, and the shift hold of the links into the late
       capture flops checked.
     - shift hold at the fast corner in the grade's trial (run r23), and
       sign-off shift hold once the grade is routed
     - closed: sign-off on the routed grade holds every shift path by
       +0.083 ns at the fast corner, and the tile RAM read keeps +0.599 ns
       at slow (r25); the links into the late capture leaves hold by
       +0.111 ns in the layout's timer

The reviewer found these sound: the lane rate at the release's cycle count
(10.81 Mpixel/s a lane at 130 MHz), the SDRAM load near 80%, the host bus
load, the spare rows and hold slots at the faster lane, the code loop with
the table RAM, the crossings and reset recovery, SRAM hold, static IR drop,
shift mode and the modes of the limits.

Review of the grade's parser change
===================================

The grade's patch of the stream parser (a host reset first seen in the
dispatch cycle, specification section 130 MHz grade) was reviewed by a
reviewer outside the change, who had the requirements, the plan, the
specification, the interface, the released RTL and the patch. It found no
fault of the patched parser that it could show, and three faults around it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - 31
     - The change is not one that a timing report asked for, which was the
       plan's only ground for an RTL change of the grade. The documents
       still called the fault open, and the grade's netlist and layout came
       from the RTL before the patch, so its proof and sign-off no longer
       stood for the grade.
     - medium
     - The specification states the change and its ground: the interface
       requires the cut tile to be written, and the requirements ask that
       each reset alone pass in mid-traffic. The grade is synthesized, laid
       out, proved and signed off again with the patch.
     - ``make signoff-130`` (run r26)
     - closed: the specification states the change, and the grade built
       with it gave SIGNOFF OPEN on the pad load alone, with all twelve
       runs, coverage, mutants (26 of 30, 17 of 20), the gate-level runs
       and the equivalence proof passed (r26)
   * - 32
     - The testbench does not meet the case reliably. In the simulator the
       released parser passes reset_host at seed 1 and 7.692 ns, and at
       seeds 35 and 88 and 8.695 ns, which fail in the sign-off bench
       (r21), because the fault needs the reset to reach the parser in one
       exact cycle. The patch could break again unseen.
     - medium
     - A directed test of the parser that cuts the host link in each parser
       state, the dispatch cycle included, and must fail on the released
       parser.
     - ``make check-parser-reset``, in CI and in ``make signoff-130``
     - closed: the grade's parser passes all eleven cases, and the released
       parser fails 30 checks in four of them, the dispatch cycle among
       them (r26). The test now runs 60 seeds with lane backpressure and
       finds the dispatch cycle from the ports; the released parser fails
       it at every seed (r27)
   * - 33
     - The interface called a tile accepted once its header was taken from
       the bus. A host reset empties the host FIFO, so a tile whose header
       was still in the FIFO is never written, and a tile waiting for a lane
       gets zeros in place of payload bytes that the bus had already taken.
       Release 1.0 behaves the same.
     - low
     - No RTL change. The interface calls a tile accepted once the parser
       has decoded its header, and bytes that the parser has not yet decoded
       (in the host FIFO or its one-byte input register) count as never
       sent.
     - reset_host runs, which leave a cut tile's position undefined; the
       directed test of the parser
     - closed: the interface's section Resets in mid-transfer states it,
       including the input register's byte, which the parser may still
       decode in the cycle in which it sees the reset (r26)

The reviewer ran the released and the patched parser in a unit bench of its
own, with the link falling in the dispatch cycle, after the header, in a
wait on a busy position with the link back before the position frees, with
zero-length and oversize tiles, with a bad position, with a table packet
after a cut tile, and with a core reset during the flush. It found these
sound: with the link up the two parsers are equal (a formal comparison with
``host_link_up`` held high, and 600,000 cycles of random streams side by
side without a difference), no tile is dispatched twice, a tile of zero
length never starts a flush, and the minimum host reset keeps the link low
for about 104 core cycles where the patch needs two. With the link low for
one core cycle only, which the minimum length rules out, the patched parser
takes the restarted stream's first bytes as the cut tile's payload. It did
not run the sign-off bench, the grade's synthesis or the gate-level runs,
and it read, but did not simulate, an SDRAM reset during a flush.

Review of the grade's second parser change
==========================================

The directed parser test, once run at 60 seeds with lane backpressure, found
a second fault of the host reset, and the grade got a second patch of the
stream parser (specification, section 130 MHz grade). A reviewer outside the
change had the specification, the interface, the released RTL and both
patches.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - 34
     - The link falls in the cycle in which the parser takes the last
       payload byte of a tile from its input register. The tile goes to
       its lane whole, and ``core_dropped`` is set all the same, which the
       interface keeps for dropped partial work. Release 1.0 behaves the
       same.
     - low
     - The grade's second patch leaves ``core_dropped`` low in that cycle.
       The interface states the case.
     - ``make check-parser-reset``, case ``last_byte`` (payload lengths 1,
       8, 9 and one random, with the byte taken and with the lane holding
       it back)
     - closed: the grade's parser passes 60 of 60 seeds, and without the
       second patch it fails the 8 trials that take the byte at every seed
       (r27)
   * - 35
     - The first version of the patch took the case out of the parser's
       drop term, which also gates about 100 table and limit register
       enables. A lane's ``payload_ready`` then reached those enables on a
       path that can never act, since the case needs ``S_PAYLOAD`` and the
       writes need ``S_TABLE``. Synthesis kept it, and the worst path from
       the payload output register in the grade's netlist ended at a table
       data register (3.50 ns with ideal clocks).
     - low
     - The patch gates only ``core_dropped``. With both versions side by
       side on random streams, every output was equal.
     - the grade's sign-off (run r27)
     - closed: the grade is built with the gated flag (r27)
   * - 36
     - The specification and the integration notes said that the parser
       decodes the last byte whenever it is in the input register at the
       cut. Where a lane holds the payload back in that cycle, the byte is
       written as zero and the flag is right.
     - low
     - Both documents say that the case needs the byte to be taken in that
       cycle.
     - the ``last_byte`` case with the lane holding the payload back
     - closed (r27)

The reviewer ran the parser with one and with both patches side by side on
random streams for 28.5 million cycles over 30 seeds, with about 378,000
link falls of 2 to 12 cycles, comparing every output and 30 internal
registers each cycle. Only ``core_dropped`` differed, and only in the cycles
in which the patch's term was true. It found these sound: the state,
``flushing`` and the payload word in those cycles, the table packet cut at
its last byte, the zero-length tile cut at its last header byte, the
bad-position tile cut in its dropped payload, and every cycle count with the
link up. It did not run the sign-off bench, the gate-level runs, a core or
SDRAM reset during these cuts, or the minimum link-down time.

Faults found after release 1.0
==============================

These faults of the released RTL were found after release 1.0 by working
cases through the interface and the specification. Each is repaired in the
ECO database, laid out afresh, and in the 130 MHz grade, by a patch in
repair/ (runs r28 and r31). The frozen RTL stays as released.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - 37
     - Any read: the controller took word 0 eight cycles after the READ
       decision, one more than the pads and a CAS latency 3 part give, so
       every word was the next column's. The testbench's SDRAM model drove
       word 0 one edge late as well.
     - high
     - Read markers seven cycles after the decision. The model drives the
       interface's window and checks turnaround, BURST TERMINATE,
       ``sdram_dqm`` and bus contention.
     - bench run read_order, and eight of the twelve sign-off runs with the
       corrected model
     - closed (r28)
   * - 38
     - A used-up payload on a window that matches no length, with fewer
       than 12 bits left, set ``tile_error``. The reference model accepted
       either bit.
     - low
     - The code loop keeps whether fewer than 12 bits were left when the
       code started. The model gives ``tile_short`` there.
     - bench run code_short
     - closed (r28)
   * - 39
     - After an SDRAM reset a unit started about 100 us before its first
       burst could leave, against a fetch line checked at its start.
     - medium
     - Unit and copy starts wait for the end of initialization.
     - bench run init_start
     - closed (r28)
   * - 40
     - A host reset around a tile's dispatch, and a host reset while a
       decoded tile waits for its busy position, lost the tile or its
       position in the released RTL (rows 31 and 34 for the grade).
     - high
     - The ECO database takes the grade's two parser patches.
     - ``make check-parser-reset`` on the ECO database's parser
     - closed (r28)
   * - 41
     - The assertion ``reference_buffer_overflow`` fired when an SDRAM reset
       answered outstanding reference requests with zero words that found
       the lane's buffer full, a case the lane handles.
     - low
     - The assertion allows it only while the combiner drops a link.
     - bench run reset_overflow
     - closed (r28)
   * - 42
     - A reset of one domain cleared the running domain's crossing flops
       between its clock edges, since each crossing reset was the AND of
       both domains' resets with asynchronous assertion. Registers behind
       one decision could load different values (a hold slot left copying
       for good, a split arbiter choice, a byte of two FIFO words, a ring
       event that never happened).
     - high
     - Crossing reset blocks on each side: the far reset through a
       synchronizer, and the link registers cleared only once the far side
       is in reset (specification, section Resets).
     - sign-off crossing check with the reset entry narrowed to ``rst_n``,
       which fails 24 crossings of the released ECO database;
       ``make check-crossing-reset``
     - closed (r28)
   * - 43
     - A host reset discarded up to nine taken bytes with ``core_dropped``
       low, against the release's own interface text.
     - medium
     - ``core_dropped`` is set when a host reset discards a taken byte or
       cuts a packet.
     - bench run host_reset_bytes, ``make check-crossing-reset``,
       ``make check-parser-reset``
     - closed (r28)
   * - 44
     - The core grid had no Metal5 straps over the cell rows.
     - low
     - Metal5 straps over the rows in the new layouts (specification,
       section Power grid).
     - floorplan check
     - closed (r28)

Review of the repairs
---------------------

A reviewer with no part in the repairs worked the patches through the
interface and the specification and ran two scratch benches: the host FIFO
with the real crossing reset blocks under about 2,700 host and core soft
resets, alone, together, overlapping and back to back, and the ring's event
channels under about 610 resets of any mix of the core, SDRAM and pixel
domains. No byte or event was stale, doubled or lost at any tested phase,
and ``core_dropped`` pulsed exactly when a taken byte was never read. The
findings were low and concern the documents and the bench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - 45
     - The specification still said that both ends of a crossing clear at
       assertion.
     - low
     - Section Resets gives the crossing reset blocks and their order of
       events.
     - none needed
     - closed
   * - 46
     - ``host_ready`` stays high for up to four ``clk_host`` edges after a
       core reset, since the host side takes it through a synchronizer, so
       the bus hands over bytes while the core is in reset.
     - medium
     - The core soft reset goes through the host port first and enters
       the core only once ``host_ready`` is low (repair
       ``core_reset_host_port``).
     - repair run host_ready_core_reset, which fails on the repaired RTL
       without the mend
     - closed (r31)
   * - 47
     - No bench run checks ``host_ready`` through a core reset: the host
       driver stops only 400 ns after the ring frame.
     - low
     - A repair run holds ``host_valid`` high through core soft resets at
       16 phases and fails on a byte taken at a ``clk_host`` edge after
       the core's reset asserts.
     - repair run host_ready_core_reset
     - closed (r31)
   * - 48
     - Soft resets of one or two ``clk_ring`` cycles deliver a ring event
       twice. The interface's minimum is eight cycles.
     - low
     - The specification's section Minimum length counts the crossing
       reset blocks (611 ns at most).
     - none: a legal reset cannot be that short
     - closed

It also found sound, by reading: the parser's part of ``core_dropped``, the
release order of every crossing, the three levels left out of the link
resets, test mode and scan, ``rst_n`` during a soft reset, the read delay,
the starts after initialization, the code loop's four cycles and
``tile_error`` with 12 or more bits left, and the assertion's window. It ran
none of the bench runs, and checked no metastability, synthesis, timing or
the crossing list.

Review of the core soft reset through the host port
---------------------------------------------------

A reviewer with no part in the change worked it through the
specification's section Resets and the interface, ran the sign-off
command's crossing check on a build of it, and ran a scratch bench of
``clocks_resets`` and ``host_if`` with the host FIFO, SDRAM and ring pairs:
more than 4,000 reset rounds in 40 runs, with the RTL's synchronizer and
the random-resolution model, ``stream_start`` written at the first cycle
allowed, and two runs from random register values. No byte was taken and
``host_ready`` was never high while the host domain, either side of the host
FIFO or the core domain was in reset. The RTL before the change took 157
bytes in those runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - 49
     - The host port's flag (``host_port_closed_reg``) into the core's
       synchronizer had no entry in the crossing list, so the crossing
       check fails on it.
     - medium
     - The flag joins the levels that enter a two-flop synchronizer.
     - sign-off crossing check
     - closed (r31)
   * - 50
     - The flag was cleared by the ``rst_n`` pin itself without being a
       synchronizer stage, which the crossing check's reset rule fails.
     - medium
     - The flag is cleared by ``rst_n`` through a ``clk_host`` reset
       synchronizer of its own (``u_reset_host_chip``).
     - sign-off crossing check
     - closed (r31)
   * - 51
     - The specification gave the core reset's shortest exit after a
       clearing write as 97 ns and its shortest length as 767 ns. The exit
       can take 68 ns, which leaves 737 ns.
     - low
     - Section Minimum length gives 68 ns and 737 ns, above the 611 ns
       that the crossing reset blocks need.
     - none needed
     - closed
   * - 52
     - The seed of the crossing reset benches changed only the clock
       phases, so their five seeds replayed one reset sequence.
     - low
     - The process that draws the resets is seeded from the seed too.
     - ``make check-crossing-reset``
     - closed
   * - 53
     - ``crossing_reset_tb`` ties the host port's flag to its request, so
       its core resets skip the host port and enter up to two ``clk_host``
       edges earlier than in the chip.
     - low
     - None: ``host_reset_discard_tb`` and the repair run
       host_ready_core_reset run the real host port. Listed in the
       verification notes.
     - ``host_reset_discard_tb``, repair run host_ready_core_reset
     - closed

It also noted that the core's soft reset now needs ``clk_host`` running,
which the interface states. It found sound, by its runs: host and core soft
resets set and cleared together, overlapping in either order and back to
back, a core reset inside a host reset, ``rst_n`` while the request crosses
the host port, core resets at exactly the minimum length, and test mode with
random values in the soft reset flops. It did not run the chip bench, gate
level simulation or timing of the new paths.
