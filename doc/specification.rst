==========================
hamlet-fbdec specification
==========================

hamlet-fbdec is the tile-update decoder of a USB 2.0 display adapter. The
host driver sends changed 32x32-pixel RGB565 tiles as compressed bulk data
over an 8-bit bus from the USB controller. The chip decodes each tile against
the content it replaces, writes it into a 16-bit SDR SDRAM framebuffer and
scans a 1024x600, 60 Hz panel out of that framebuffer. It is one die in IHP
SG13G2 with a pad ring of 84 pads and a flat core of about 66,000 cells and
eight SRAMs at three decode lanes, with the decoder running at 115 MHz. The
statement of work estimated 31,500 cells at four lanes, and the first
synthesis set the lane count (section Sizing).

What the chip shows at its pins and registers is specified in the interface
document (hamlet-fbdec interface). This document covers how the design is
built and why its sizes and margins are what they are. Every figure here is
derived from the design and the PDK data. No figure in it was measured, and
the run records hold the measured ones.


Design
======

Data flow
---------

A tile moves through the chip in this order::

   host bus -> host_if -> [FIFO] -> stream_parser -> decode_lane x LANES
            -> write_combiner -> [FIFOs] -> sdram_arbiter -> sdram_ctrl
            -> sdram_phy -> SDRAM

   SDRAM -> sdram_phy -> sdram_arbiter -> [FIFO] -> write_combiner -> lanes
   SDRAM -> scanout_fetch -> line buffers -> scanout_display -> panel
   ring_in -> reg_ring -> ring_out, configuration and status to the domains

The parser splits the byte stream into table packets and tile packets. A
table packet is loaded into all lanes at once, after all earlier tiles have
been decoded. A tile packet goes whole to one lane, chosen round robin among
the lanes with room for its payload. The lane decodes the tile into its tile
buffer, fetching the reference rows from the framebuffer first when the tile
is delta-coded. The write combiner then drains the finished tile to the SDRAM
domain one 32-pixel row at a time.

In the SDRAM domain the arbiter writes the tile into the framebuffer, or into
a hold slot when the display raster is over its row of tiles, and later
copies it from the slot. Scan-out fetches each line one line ahead into one
of two line buffers, and the pixel domain reads the other and drives the
panel with 12-bit DDR data.

A tile position stays busy from dispatch until the tile is complete in the
framebuffer, and a second tile for a busy position waits in the parser. The
result is therefore the same as decoding the stream one tile at a time, in
stream order, whatever the number of lanes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 52 12

   * - Unit
     - Domain
     - Job
     - Cells (estimate)
   * - ``host_if``
     - host
     - Registers the bus and writes bytes into an 8-deep Gray-pointer FIFO
       to the core.
     - 600
   * - ``stream_parser``
     - core
     - Packet parsing, code table loads, tile dispatch, position
       scoreboard, drain after a reset.
     - 2,500
   * - ``decode_lane`` (x LANES)
     - core
     - Code loop, pixel reconstruction, color cache, tile RAM and table RAM.
     - 5,000 each
   * - ``write_combiner``
     - core
     - Tile write-back in row bursts, reference requests, reference data to
       the lanes.
     - 1,500
   * - ``sdram_bridge``
     - core, SDRAM
     - Request, grant, write data, read data and completion FIFOs.
     - 1,500
   * - ``sdram_arbiter``
     - SDRAM
     - Scan-out first, refresh, then lane traffic and hold slot copies in one
       round robin. Raster hold.
     - 1,600
   * - ``sdram_ctrl``, ``sdram_phy``
     - SDRAM
     - Initialization, page bursts, refresh, pad registers, read capture.
     - 1,500
   * - ``scanout_fetch``
     - SDRAM
     - Line fetch into the line buffers, fetch line for the raster hold.
     - 600
   * - ``scanout_display``
     - pixel
     - Display timing, RGB565 to RGB888, DDR output, forwarded clock.
     - 800
   * - ``reg_ring``
     - ring
     - Ring node, registers, status counters.
     - 1,200
   * - ``clocks_resets`` and pads
     - all
     - Clock muxes and gates, reset synchronizers, 84 pad cells.
     - 300

At LANES = 4 the estimates add up to about 31,800 cells.


Clocking
========

Each functional clock comes from an input pad of its own, and the five are
asynchronous to each other. Setup uncertainty is 3% of each period and hold
uncertainty is 0.05 ns for all clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 12 14 38

   * - Clock
     - Source
     - MHz
     - Period (ns)
     - Setup uncertainty (ns)
     - Drives
   * - ``clk_core``
     - pad
     - 115
     - 8.695
     - 0.261
     - parser, lanes, write combiner, core side of the bridge
   * - ``clk_sdram``
     - pad
     - 100
     - 10.000
     - 0.300
     - arbiter, SDRAM controller and PHY, scan-out fetch, line buffer write
       port
   * - ``clk_pixel``
     - pad
     - 45
     - 22.222
     - 0.667
     - display timing, line buffer read port, DDR output
   * - ``clk_host``
     - pad
     - 48
     - 20.833
     - 0.625
     - host bus registers, host FIFO write side
   * - ``clk_ring``
     - pad
     - 10
     - 100.000
     - 3.000
     - register ring and the configuration registers
   * - ``sdram_clk``
     - ``clk_sdram`` pad, forwarded
     - 100
     - 10.000
     - 0.300
     - the SDRAM part
   * - ``disp_clk``
     - ``clk_pixel`` through the delay chain, forwarded
     - 45
     - 22.222
     - 0.667
     - the panel
   * - ``clk_scan``
     - ``clk_core`` port, shift mode only
     - 20
     - 50.000
     - 1.500
     - all flops

There is no divided clock. The forwarded clocks are generated clocks on their
output ports. In test mode (``test_mode`` high) a clock mux at each domain
root selects ``clk_core``, and all flops shift on ``clk_scan``. Each domain
has a clock gate wrapper with a test enable, and each lane is gated off while
it has nothing to do.

Timing exceptions
-----------------

* The five functional clocks, each with its forwarded clock, are asynchronous
  clock groups, because each crossing goes through a two-flop synchronizer,
  a toggle handshake or a Gray-pointer FIFO. The line buffers are written on
  ``clk_sdram`` and read on ``clk_pixel``, and the line handshake keeps the
  two sides in different buffers.
* ``rst_n`` has no board budget. Only its assertion is bounded, to one core
  period from the pin, with no hold check, because its release is timed by
  the reset synchronizers.
* ``test_mode`` and ``scan_en`` are held by the board in functional mode and
  are set by case analysis there.
* The configuration registers of the ring reach other domains as static
  levels. They change only while the unit that reads them is idle (the
  interface document, section Ring writes during traffic), and they are timed
  only as asynchronous crossings.
* The ``disp_clk`` delay chain has no delay constraint of its own. The panel
  window is checked at the ports at every corner (section Display delay
  chain).
* The ``sdram_dq`` capture flops are on a late leaf with at least 2.5 ns of
  extra latency at the slow corner (section SDRAM read capture). This is a
  clock tree target, not a path exception.


Resets
======

``rst_n`` is asynchronous and active low. It enters each domain through a
two-flop reset synchronizer with asynchronous assertion and synchronous
release. The ring also holds a soft reset bit each for the host, core, SDRAM
and pixel domains, synchronized into that domain and combined with the
synchronized ``rst_n``. The core's bit is synchronized into ``clk_host``
first, where it takes ``host_ready`` low. A flag that the host side sets at
the next edge that shows ``host_ready`` low then goes into the core's
synchronizer, so the host port has stopped taking bytes before the core
enters reset. The flag is reset by ``rst_n`` alone, through a reset
synchronizer of its own, so that the core's bit passes while the host
domain is held in reset. The ring domain is reset only by ``rst_n``. In test
mode each domain reset is ``rst_n`` itself, selected by a mux placed after
the synchronizer and the soft reset, to avoid resetting a chain while it
shifts.

Every crossing (FIFO or toggle handshake) is reset by the OR of the resets of
its two sides, synchronized into each side. Each side has a crossing reset
block (``crossing_reset``) with two outputs. The side reset clears the side's
synchronizers, handshake state and the registers that face its own domain.
The link reset clears only what the far side samples: Gray pointers with the
FIFO words, toggles, and the line numbers held beside them. A far domain's
reset reaches a side only as data into a two-flop synchronizer of that side,
so a side that stays up takes both resets at one of its own clock edges and
no register of a running domain is cleared between its edges. The side's own
domain reset clears its side reset at once, but its link reset waits until a
second synchronizer shows that the far side's link reset has asserted, so
nothing the far side samples moves while the far side is still running.
``rst_n`` clears every block at once, the link reset through two stages, and
in test mode both outputs are the domain reset through library muxes. The host FIFO's core side synchronizes
the host reset through three flops, so that the last write pointer before
the reset has crossed when the core side counts the bytes it discards.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Crossing
     - Side reset clears
     - Link reset clears
   * - host FIFO (host, core)
     - bus registers, ``host_ready``, FIFO flags
     - write pointer and words, read pointer
   * - SDRAM bridge (core, SDRAM)
     - FIFO flags, quiet and link-up synchronizers
     - pointers and words of the five FIFOs
   * - line handshake, SDRAM side
     - fetch engine
     - done toggle and line
   * - line handshake, pixel side
     - done synchronizer, buffer flags
     - request toggle and line
   * - ring channels, domain side
     - pending counts, busy, acknowledge synchronizers
     - request toggles
   * - ring channels, ring side
     - request synchronizers
     - acknowledge and stream start toggles

When domain X is reset alone, each domain F that shares a crossing with it
sees these events in order:

- X's domain and side resets assert. X takes and offers no word, and its
  link registers hold.
- At the third or fourth edge of F's clock, F takes its side reset. F's
  logic sees the FIFO flags, toggles and link-up flags change at that edge,
  and the status bits follow. F's link reset follows one edge later.
- At the fourth or fifth edge of X's clock after that, X clears its link
  registers while F's synchronizers are held.
- X leaves reset and its side of each crossing is released, link registers
  first. F is released four or five of its edges after X's reset ends, and
  both ends start from zero with nothing in flight.

Three levels still fall at once with their own domain's reset
(``stream_enabled``, ``sdram_quiet`` and ``stream_stopped``). Each falls to
its idle value into a synchronizer, as it can in operation. ``host_ready``
is low whenever the host domain, the host FIFO or the core domain is in
reset. ``rst_n`` and a host reset clear it at once, and a core soft reset
waits for it as above.

One domain alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 40 36 12

   * - Domain
     - Cleared
     - The other sides
     - Status bit
   * - host
     - bus registers, host FIFO, the parser's input byte register
     - The parser completes a tile whose header it has decoded with zero
       bytes in place of the rest of its payload, and stops the stream until
       ``CONTROL.stream_start``.
     - ``core_dropped``, ``stream_stopped``
   * - core
     - parser, lanes, combiner, scoreboard, code limits
     - The host side drops its FIFO bytes. The SDRAM side drops queued lane
       requests and any tile it was part-way through. Row bursts it had
       already chosen go out masked, and a hold slot finished that way is
       still copied, with those rows undefined. Tiles whole in their hold
       slots are copied too. The stream stops until
       ``CONTROL.stream_start``.
     - ``sdram_dropped``, ``stream_stopped``
   * - SDRAM
     - arbiter, hold slots, controller, fetch
     - The core drains (below). The pixel side shows each line not reported
       done as a late line.
     - ``core_dropped``, ``pixel_dropped``
   * - pixel
     - display timing, line buffer read side
     - The SDRAM side abandons the line it was fetching and treats scan-out
       as stopped.
     - ``sdram_dropped``

After a reset of the core or the SDRAM domain alone the parser drains before
it dispatches again. It dispatches no tile until all lanes are idle, the
combiner has no tile in write-back, and the SDRAM domain reports
``sdram_quiet``. It then clears the whole position scoreboard. When the
SDRAM side resets, the combiner releases what the lanes are owed for requests
lost in the reset. It reads out and discards the rows of granted write-backs
and answers outstanding reference requests with zero words. Tiles that the
lanes finish later are written as usual, and only tiles dispatched before the
reset are still in the lanes, because nothing is dispatched while the parser
drains.
``sdram_quiet`` is high only when the SDRAM domain is out of reset, holds no
queued, held or copying tile, has no burst in progress, and sees its
completion FIFO empty from the write side (every completion sent has been
taken by the core). A completion from before the reset
cannot clear a busy bit that belongs to a later tile.

All domains together
--------------------

``rst_n`` resets all domains, the ring registers included. The chip then
starts with scan-out disabled, the stream stopped and the SDRAM
initializing.

Minimum length
--------------

A reset must last long enough for the flops, pipelines and handshakes it
clears. We count the need for each kind of state.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - State
     - Time needed while the reset is held
   * - Flops with asynchronous reset of the domain itself
     - cleared at assertion, within the reset tree delay (a few ns)
   * - Crossing reset blocks, both sides of each crossing the domain
       shares
     - up to five cycles of the far clock for the far side's link reset,
       then up to five of its own for its link reset, at most
       5 x 100 ns + 5 x 22.2 ns = 611 ns for the pixel and ring pair
   * - Clock gate latches (no reset pin)
     - one low phase of their clock, at most one cycle
   * - Surviving side of a crossing, which must see the reset to drop its
       partial work and set its status bit
     - two flops of its own clock plus up to one cycle of phase, three
       cycles
   * - Soft reset bit, synchronized into its domain
     - three cycles of that domain's clock, and for the core bit up to five
       ``clk_host`` cycles through the host port before that

The slowest side that must sample a reset of another domain is the pixel
domain (22.2 ns), which drops its line when the SDRAM domain resets. The
slowest clock in the chip is ``clk_ring`` (100 ns), and three of its cycles
(300 ns) cover each sampling side above. The crossing reset blocks need up
to 611 ns between the pixel and ring domains, the slowest pair. We set the
minimum at eight cycles of the slowest clock, 800 ns for ``rst_n``, which
covers that with 189 ns to spare and gives the testbench one figure for all
resets. A soft reset bit must likewise stay set for at least eight
``clk_ring`` cycles, and a shorter one can deliver a ring event twice. The
core's bit enters its domain up to 130 ns after the write (three
``clk_host`` cycles to synchronize, two to close the host port, three
``clk_core`` cycles) and leaves it no sooner than 68 ns after the clearing
write, so the core reset still lasts at least 737 ns. Two ring frames are
always at least 50 cycles apart, so a soft reset written as one frame to set
and one to clear always meets it.

A domain leaves reset on the second or third rising edge of its own clock
after the reset is removed, and each crossing two to three edges of each
side's clock after both of its sides are out. No port accepts a transfer
while the logic behind it is in reset: ``host_ready`` is low, the SDRAM pins
show NOP with ``sdram_dqm`` high and ``sdram_dq`` released, the display
data and strobes are 0 while ``disp_clk`` keeps running, and ``ring_in`` is ignored with ``ring_out`` low. ``sdram_dqm``
resets high and each SDRAM initialization starts with PRECHARGE ALL, so a
page write burst cut by a reset writes nothing more into the part.


Decode
======

Code loop
---------

Each lane resolves one code every four core cycles:

1. The 12-bit window is compared with the limit registers of the current
   context, which gives the code length.
2. The symbol index is added from the length's offset and the code bits, and
   the window is shifted by the length. The index drives the table RAM
   address directly.
3. The table RAM is read into the data register.
4. The symbol is decoded into a pixel action and the next context.

A literal or delta pixel takes three codes and so twelve cycles, a dictionary
color eight, and a cache hit or a run four.

Every other SRAM input comes straight from a flop, because the slow-corner
access of the macros (5.1 to 6.7 ns) takes most of the 8.43 ns usable core
cycle. The table RAM address is the exception. The macro registers its
address on the clock edge itself, and a flop in front of it would add a fifth
cycle to the loop and cut literal throughput to 30.7 Mpixel/s at LANES = 4.
The path from the window flops through the 8-bit index add is about 2 ns at
the slow corner, and the address setup of the 256x32 macro at that corner is
negative (-0.2 to -0.7 ns in the kit's timing data). Cycle 2 therefore has
ample slack.

Color cache
-----------

The cache of 16 recent colors is loaded from dictionary colors 0 to 15 at the
start of each tile. A tile therefore decodes the same in any lane and at any
number of lanes, after a core reset too, and the host needs to know neither
the lane count nor the dispatch order. The rules are in the interface
document, section Color cache.

Each channel of a delta pixel is computed in its own small module
(``delta_channel``), placed with free space around it, because the ECO
changes it (section ECO).

Tile buffer
-----------

The 512x64 tile RAM holds four pixels a word. A 32-pixel row takes eight
words and the RAM holds 64 rows. We split it as follows.

* A tile needs 32 rows. The reference of each row is fetched into a free row
  and the row is decoded in place.
* Four spare rows let the next tile start at once while the finished tile
  drains to the SDRAM, which frees one row per row burst. A row of literal
  pixels decodes in 384 cycles (3.3 us), so four rows give the write-back
  13 us of slack before decode would wait. This covers a 128-word scan-out
  burst and several turns of the lane round robin.
* That makes a pool of 36 rows. The other 28 rows (224 words, 1,792 bytes)
  form the payload ring that the parser fills.

A literal tile at the host bus limit of 10 bits a pixel has 1,280 bytes of
payload, so the ring takes a whole tile and the parser can move on to the next
lane while this one decodes, and all lanes work at once. A tile longer than
the ring goes to an idle lane with an empty ring, and the parser streams its
payload as words free up (interface document, section Dispatch and long
tiles).

The 256x32 table RAM holds the symbol lists of the three code contexts and
the 64-color dictionary. The limit and offset values of each context are
flops, loaded with the tables.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 32 18 20

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_lane[k].u_tile_ram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - pixel pool and payload ring
   * - ``u_lane[k].u_table_ram``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - code tables and dictionary
   * - ``u_scanout.u_line_ram[0..1]``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - one line each, written on ``clk_sdram``, read on ``clk_pixel``

Each macro sits behind a wrapper, with its delay pin tied to 1 and its BIST
pins tied off. Read data appear in the cycle after the access.


Throughput and bandwidth
========================

Decode rate
-----------

A literal pixel takes twelve core cycles, and one lane decodes
115 MHz / 12 = 9.58 Mpixel/s and four lanes 38.3 Mpixel/s. The goal is
9.5 Mpixel/s per lane, which leaves a margin of 0.9%. A literal tile takes
12,288 cycles (107 us), and a lane may lose at most 0.9 us per tile. Decode
must not wait for write-back, and the lane's tile RAM arbitration must not
take cycles from the code loop in that workload.

The throughput is measured with literal tiles (no reference reads) at
positions scattered over the whole screen, with scan-out running at the panel
timing.

SDRAM
-----

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Traffic at LANES = 4
     - MB/s
   * - Scan-out, 1024 x 600 x 60 Hz x 2 B
     - 73.7
   * - Tile writes, 38.3 Mpixel/s x 2 B
     - 76.7
   * - Hold slot traffic, 7.0% of tiles held, 4 KB extra each
     - 10.8
   * - Total for the literal workload
     - 161.2
   * - SDRAM peak, 2 B x 100 MHz
     - 200

Because the byte count hides the burst overhead, we also count SDRAM cycles.
With the rows of a tile spread over four banks, activates overlap with data,
and we take a 32-word write burst at about 35 cycles, a 32-word read burst at
about 38 and a 128-word scan-out burst at about 136. Scan-out then uses 1,088
of the 2,667 cycles of an active line (39.2% averaged over the frame) and
refresh about 0.6%. The literal workload adds 41.9% for tile writes and 6.2%
for hold slot traffic, 87.9% in all.

Host bus
--------

The bus carries at most 48 MB/s (8 bits at 48 MHz). At 38 Mpixel/s this
allows 10.1 bits a pixel, of which the 6-byte tile header takes 0.05, so the
payload of the throughput workload must average at most 10 bits a pixel.
Its code tables are chosen for that.

Delta streams
-------------

A delta pixel also reads its reference, 2 bytes a pixel. At 38.3 Mpixel/s
the demand would be 227 MB/s, more than the part's 200 MB/s. In cycles a row
of 32 delta pixels costs a write burst and a read burst (about 73 cycles), and
60.2% of the SDRAM cycles are left after scan-out and refresh, which gives
26.4 Mpixel/s, or 24.7 Mpixel/s once held tiles are copied. Delta streams are
therefore bound by the SDRAM, and we state their rate as near 24 Mpixel/s.
A lane reads the reference of row r only after its own write of row r, so a
delta tile following another in the same lane does not wait for the rest of
that write-back.


Raster hold
===========

No frame may show a half-updated tile. A tile is written into the framebuffer
only as a unit of 32 row bursts, and it starts only while the scan-out fetch
line is outside the tile's row of tiles and the guard lines above it. A
finished tile that may not start is written into one of its lane's hold slots
in the SDRAM instead, and the lane goes on at once. The arbiter copies the
slot into the framebuffer, again as a unit, once the same condition holds.
The exact rule is in the interface document, section Raster hold.

The fetch line counts through vertical blanking, and the guard of tile row 0
is the last guard lines of blanking. When scan-out is enabled, or restarts
after a pixel reset, the display timing starts one line ahead of those lines,
so the first fetch is the first guard line. A unit for row 0 that started
while scan-out was stopped then has the whole guard before line 0 is
fetched. After a reset of the SDRAM domain alone the display timing runs on.
Initialization takes 10,000 cycles, more than three lines, so the fetch line
is known again before any unit can start.

Guard length
------------

The guard must cover the longest time a unit (a tile write or a hold slot
copy) can take once started. Lane traffic and copies take turns in one round
robin in which the copy engine is the last member. A tile write can take 64
turns of its lane, because the lane's reference reads for its next tile
alternate with the row writes, and a copy takes 64 turns too (32 reads and 32
writes). In the
worst case each member has a burst of up to 38 cycles waiting at each turn,
and the lane traffic gets 58.6% of the cycles of an active line.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - LANES
     - Longest unit, 64 x (LANES + 1) x 38 cycles / 0.586
     - Lines of 26.67 us
   * - 3
     - 166 us
     - 6.2
   * - 4
     - 207 us
     - 7.8
   * - 5
     - 249 us
     - 9.3

A unit can start at any point of the line before the guard, which adds one
line, so the guard must be at least 11 lines at LANES = 5. The
``GUARD`` register resets to 12 lines, which holds for any LANES from 3 to
5. A longer guard widens the window in which tiles are held from 34 to 44 of
625 lines (5.4% to 7.0% of scattered tiles), which the bandwidth table above
includes. If copies only ranked after lane traffic, a delta stream, which
keeps all lane queues full, could hold a started copy back without bound,
which is why the copy engine takes its turn in the round robin.

Hold slots
----------

Each lane has four hold slots of 2 KB in the SDRAM, outside the framebuffer.
A lane whose slots are all full waits. We count held tiles as a Poisson
process. A lane finishes a literal tile every 107 us, and with scattered
positions a tile lands in the row under the raster with probability 1/19.
Over one hold window (32 lines plus the guard, 0.91 ms at a guard of 2 lines
and 1.17 ms at 12) a lane therefore sees on average 0.45 or 0.58 tiles held
for that row, and they are all released when the raster leaves it. With s
slots the lane stalls when tile s + 1 is held in the same window, until the
window ends, less the 13 us of slack of its spare rows. Windows start every
32 lines.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Slots per lane
     - Stall chance per window, guard 2
     - Throughput lost, guard 2
     - Stall chance per window, guard 12
     - Throughput lost, guard 12
   * - 1
     - 7.4%
     - 2.7%
     - 11.5%
     - 5.6%
   * - 2
     - 1.1%
     - 0.29%
     - 2.1%
     - 0.75%
   * - 3
     - 0.12%
     - 0.02%
     - 0.29%
     - 0.08%
   * - 4
     - 0.01%
     - under 0.01%
     - 0.03%
     - under 0.01%

One slot costs far more than the 0.9% margin, as the second design review
found with its own count of 2.2% (hamlet-fbdec design review, section Second
review). With the 12-line guard, two slots would take most of the margin and
three would leave it nearly whole. We use four, because the slots cost only
SDRAM rows and a 2-bit index, and four also absorb updates that gather in a
few tile rows instead of scattering.

The scoreboard and the hold slots must agree about which positions are busy.
A reset of the core or SDRAM domain alone breaks that agreement, which the
drain after such a reset restores (section Resets).


Floorplan
=========

Core and die
------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Standard cells, about 31,500 at the plan's mean cell size
     - 0.70 mm\ :sup:`2`
   * - Macros: 4 x (150,102 + 49,489) + 2 x 150,650 um\ :sup:`2`
     - 1.10 mm\ :sup:`2`
   * - Utilization target, cell and macro area over the core less the
       keep-out
     - 52%
   * - Core area, 1.80 / 0.52 + 0.16 (the 400 x 400 um keep-out)
     - 3.62 mm\ :sup:`2`
   * - Core side
     - about 1,900 um
   * - Per side outside the core: 35 um core ring, 180 um IO cell, 70 um bond
       pad, 70 um seal ring offset
     - 355 um
   * - Die side, 1,900 + 2 x 355
     - about 2,610 um
   * - Pad row per side, 21 x 80 um, between corner cells 1,970 um apart
     - 1,680 um, 290 um of filler

Regions
-------

Core coordinates have their origin at the south-west core corner, and north
is up. The core stacks, from north to south, a 160 um strip, LANES bands of
360 um and a 300 um row, which is 1,900 um at LANES = 4.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Region
     - Size (um)
     - Contents
   * - NE keep-out
     - 400 x 400
     - nothing, with a placement blockage and a routing blockage on Metal1
       to Metal4
   * - North strip
     - 160 tall
     - ``host_if`` and ``stream_parser``, under the host pads
   * - West channel
     - 70 wide, north of the SDRAM block
     - ``sdram_dq`` capture and output flops beside their pads, and the DQ
       wires south to the controller
   * - Lane bands, lane 0 at the top
     - 360 tall each
     - the tile RAM just east of the west channel and the table RAM east of
       it, both in orientation N with their pins facing south, and the lane
       logic below the pins
   * - East column, below the keep-out
     - about 250 wide
     - ``write_combiner``, ``sdram_bridge`` and ``reg_ring``
   * - South-west corner
     - in the south row
     - ``sdram_ctrl``, ``sdram_phy`` and ``sdram_arbiter``, by the west and
       south SDRAM pads
   * - South row
     - 300 tall
     - the two line buffers against the south core edge east of the SDRAM
       block, in orientation FS with their pins facing north,
       ``scanout_fetch`` above their pins and ``scanout_display`` at the east
       end by the display pads

No macro is rotated. Over the SRAMs only Metal5 carries signals, so no route
crosses a band north to south, and the east column carries the lane traffic
to the combiner.

Lane band height
----------------

Each macro has a 40 um halo. A 360 um band holds the 40 um halo above the tile
RAM, the macro (191.34 um), the 40 um halo below it and an 88.7 um strip of
lane logic under the pins. The logic of a lane (about 0.11 mm\ :sup:`2`) then
has the strip (88.7 x 1,580 um) and the area east of the table RAM up to the
east column (about 260 x 271 um), about 0.21 mm\ :sup:`2`, which puts the
local density near 52% before hold buffers, clock tree and ECO space, and near
55% with them. A 310 um band would leave a 39 um strip (about 75% in the first
review's count). Lane 0 gives up the east end of its band to the keep-out,
which takes about 0.03 mm\ :sup:`2` from it. Its density is the highest of the
bands (about 60%).

At LANES = 3 the stack needs 1,540 um of the 1,740 um core that 52% gives,
and the bands grow. At LANES = 5 it needs 2,260 um against 2,050 um, so the
bands would shrink to about 320 um and come back near the dense case above.
LANES = 5 would therefore need a new floorplan of the lane area.


Pads and board timing
=====================

Pin budget
----------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - Side
     - Signals
     - VDD, VSS
     - IOVDD, IOVSS
     - Pads
     - Contents
   * - West
     - 19
     - 0
     - 2
     - 21
     - SDRAM data, masks, forwarded clock
   * - South
     - 18
     - 1
     - 2
     - 21
     - SDRAM address, commands, ``clk_sdram``
   * - East
     - 17
     - 2
     - 2
     - 21
     - display, ``clk_pixel``
   * - North
     - 18
     - 1
     - 2
     - 21
     - host bus, ``clk_core``, ``clk_host``, ring, reset, test
   * - Total
     - 72
     - 4
     - 8
     - 84
     -

The pad order, cells and budgets of the ports are in the interface
document, section Ports. Chip select and clock enable of the part are tied on
the board.

SDRAM read capture
------------------

The part drives read data 6.0 ns after the forwarded clock edge. That edge is
late by the path from the ``clk_sdram`` pad out to the ``sdram_clk`` pin, and
the data come back through an input pad, so they reach the chip well into the
next cycle. We count at the slow corner with 5% derate, from a ``clk_sdram``
pad edge.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ns
   * - ``clk_sdram`` input pad and one buffer to the ``sdram_clk`` output pad
     - 0.4
   * - ``sdram_clk`` output pad into 10 pF
     - 4.3
   * - Part, data valid after its clock edge
     - 6.0
   * - ``sdram_dq`` input pad, falling bit
     - 0.8
   * - Data at the capture flops
     - 11.5
   * - Setup uncertainty and flop setup
     - 0.4
   * - Capture clock latency needed, 11.5 + 0.4 - 10.0, derated early by 5%
     - 1.9 / 0.95 = 2.0

``sdram_clk`` is taken from the clock pad ahead of the tree, and the capture
flops sit beside the ``sdram_dq`` pads on a late leaf with at least 2.5 ns of
latency at the slow corner, which leaves about 0.4 ns of setup slack. The
input pad figure assumes a fast board edge. The kit's slow-corner data give
the pad 0.7 ns for a 0.12 ns edge and 1.2 ns for a 1.2 ns edge, and the slower
edge would need about 2.4 ns of latency, which the 2.5 ns leaf still covers
with little slack. The sign-off timing of the ``sdram_dq`` inputs decides. At
the fast corner the forwarded edge reaches the part about 2.2 ns after the pad
edge, the data stay 2.5 ns beyond it and cross the input pad in about 0.3 ns,
while the capture leaf shrinks to about 1.4 ns, which leaves about 3 ns of
hold margin. If the offset cannot be built, the fallback is a feedback clock
read back from the ``sdram_clk`` pad.

The PHY retimes the captured data once more, and read data reach the arbiter
five edges after the READ command leaves its pad flop at edge k. With the
controller's decision at d = k - 2, word 0 is in the capture flops at
d + 6, in the retiming flops at d + 7, and the controller's read markers,
seven cycles behind the decision, mark it there for the arbiter to take at
d + 8.

The command, address, mask and write data outputs leave from pad registers
and arrive about 6 ns before the part needs them at the slow corner. At the
fast corner their path is about as fast as the forwarded clock, so they need
hold delay cells against the 0.8 ns hold at the part.

Display delay chain
-------------------

Each display output is a mux cell on ``clk_pixel`` that shows its high-half
register while ``clk_pixel`` is high and its low-half register while it is
low. The high half is loaded at the falling edge and the low half at the
rising edge, so a register never changes while it is shown and the outputs
switch only with the mux select. ``disp_clk`` leaves through the same kind of
mux, with its inputs tied to 0 and 1, after a fixed chain of delay cells,
which puts each of its edges into the half that the ``clk_pixel`` edge of the
same name opens.

Every output, ``disp_clk`` included, has the same two cells: a select mux
(the clock mux wrapper, ``clk_pixel`` in function and a constant or the scan
clock in test mode) and the DDR mux. Both stand in the core row beside the
output's pad, so every output has a wire of about 50 um into its pad and the
same input slew there. The chain stands in the same row as ``disp_clk``'s
select mux. When the data muxes were left to the placer they stood up to
900 um from their pads and the strobes about 400 um, and the pad delay of a
data bit at the fast corner grew by about 0.1 ns with the slower input edge,
which took that much from setup at the falling ``disp_clk`` edge while the
strobes kept the least hold at the slow corner.

The window is checked at the ports at every corner: setup from the mux
selects to the ``disp_clk`` edge of the same name, and hold to the edge before
it, which samples the other half. Besides the panel's 1.5 ns setup and hold
and the 0.667 ns setup uncertainty, the falling ``disp_clk`` edge carries two
asymmetries that the rising edge does not. The output pad's falling edge is
about 0.9 ns faster than its rising edge into 10 pF at the fast corner, which
costs setup there, and the ``clk_pixel`` input pad's falling edge is about
0.6 ns slower than its rising edge at the slow corner, which costs hold
there. The chain delay D is chosen for the falling edge. Its fast and slow
values differ by a factor of about 2.3, so one long cell (about 0.25 ns fast,
0.6 ns slow) is too coarse a step, and the chain ends in shorter cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Delay, fast (ns)
     - Delay, slow (ns)
   * - sg13g2_dlygate4sd3_1
     - 12
     - about 0.25 each
     - about 0.6 each
   * - sg13g2_dlygate4sd2_1
     - 1
     - about 0.13
     - about 0.3
   * - sg13g2_dlygate4sd1_1
     - 1
     - about 0.09
     - about 0.2

With 12 long cells and the medium one, sign-off measured +0.096 ns of setup
at the fast corner and +0.457 ns of hold at the slow corner (run r15), so
the short cell moves about 0.1 ns from hold to setup. The rising
``disp_clk`` edge keeps more than 0.5 ns on both sides.

In test mode the data and strobe selects are held low, so each output shows
only its rising-edge register and ``disp_data[3:0]`` the scan chain ends,
and nothing reaches a display pad from a falling-edge register. ``disp_clk``
then follows the scan clock without the chain.

Power grid
==========

The core ring is on TopMetal1 and TopMetal2 and is fed only from the two VDD
and two VSS pads. TopMetal1 carries vertical straps and TopMetal2 horizontal
straps, both at a 50 um pitch. Metal5 straps run across each SRAM's Metal4
supply pins, and Metal1 carries the followpins. In the released levels the
followpins are joined straight to the TopMetal1 straps by stacked vias.

The 130 MHz grade and the new layout of the ECO database also have Metal5
straps over the cell rows, so that their core grid is on Metal5 and the two
top metals. The straps are switched on by the level's settings.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Metal5 core strap
     - Value
   * - Direction
     - horizontal, the preferred direction of Metal5
   * - Width
     - 0.96 um
   * - Pitch
     - 52.92 um (14 rows), VSS and VDD 26.46 um (7 rows) apart
   * - Offset of the first (VSS) strap
     - 7.56 um (2 rows) above the south core edge
   * - Stacks from the followpin, single cut, Metal1 to Metal5
     - every 9.6 um, on the Metal2 track grid
   * - Clearance to an SRAM
     - 8 um
   * - Metal5 tracks taken over the cell rows
     - 6 of every 126 (4.8%)

A vertical strap would cross every Metal5 track, and Metal5 carries the only
signals over the SRAMs and much of the lane traffic to the east column. The
straps therefore run east to west, and each one lies on a followpin of its
own net. Rows alternate VSS and VDD, so the pitch is a whole number of rows
with an odd number of rows between the two nets. Fourteen rows is the
nearest such pitch to the 50 um TopMetal1 pitch, and the offset of two rows
puts VSS first, as on TopMetal1. A strap centred on a Metal5 track takes
that track and one on each side at any width up to 1.0 um (0.24 um spacing
to a 0.2 um wire), so the width is taken just under that limit.

A followpin and its strap overlap along their whole length, and one via
array there would close every Metal2 and Metal4 track across the row. The
stacks are split into single cuts instead, one every 20 Metal2 tracks, so a
stack takes one vertical track in 20, on the strap rows only, and no point
of a strap's followpin is more than 4.8 um from a stack. Every strap joins
each TopMetal1 strap of its net that it crosses and the TopMetal1 sides of
the ring. Over the north-east keep-out the straps run on, since the keep-out
blocks only Metal1 to Metal4, and have no stacks, since it has no rows. The
straps stop 8 um short of each SRAM. This keeps them clear of the SRAM
straps that reach out past the macro edge to a TopMetal1 strap (at most
1.4 um) and puts no strap end partly under a TopMetal1 strap beside an SRAM,
so the SRAM grid is the same as in the released levels.

Static IR drop must stay within 3% of 1.2 V, 36 mV on each rail. The design
has one level, and the whole budget is split between the pads, the ring and
the straps.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part of the path
     - mV per rail
   * - Pad cell and its connection to the ring
     - 6
   * - Core ring
     - 10
   * - TopMetal1 and TopMetal2 straps
     - 10
   * - Metal5 straps, vias and Metal1 followpins
     - 10
   * - Total
     - 36

DC current density stays within the LEF limits. The strap widths are set in
the power grid script, and the current comes from the activity of the
throughput workload.


Clock trees
===========

* ``clk_core`` from the north pad to the north strip, the lanes and the east
  column. The SRAM clock pins are on the register tree, at the same latency
  as the flops around them.
* ``clk_sdram`` from the south pad to the south-west block, the west channel
  and the line buffer write ports. The read capture flops are the one
  planned offset (section SDRAM read capture).
* ``clk_pixel`` from the east pad to ``scanout_display`` and the line buffer
  read ports.
* Small trees for ``clk_host`` in the north strip and ``clk_ring`` by the
  ring pins.

``sdram_clk`` leaves the ``clk_sdram`` pad ahead of the tree and
``disp_clk`` leaves through the delay chain beside the display pads.


Test
====

The design has full scan. Every flop except the first stage of each
synchronizer is a scan flop, and the flops are stitched by location after
global placement into four chains of about equal length, one clock subtree
after another (each clock gate starts a subtree of its own, since a link
between a gated and a free subtree carries their skew). A chain crosses from
one subtree to another only through a lockup latch. In test mode
``host_data[3:0]`` are the scan inputs and ``disp_data[3:0]`` the scan
outputs, through the low-half input of their DDR muxes, whose selects test
mode holds low. ``scan_en`` drives a buffer
tree. The clock gates are held open in test mode.

The chains are shifted at 20 MHz on ``clk_scan``. A simulation shifts a
pattern through each chain and checks it at the outputs.


ECO
===

After sign-off the driver moves to saturating deltas. Every lane then clamps
each channel of a delta pixel at 0 and at its maximum (31, 63, 31) instead
of wrapping. The change is confined to the ``delta_channel`` modules, and it
comes in as the patch in eco/, which make applies to a copy of the RTL, the
testbench and the interface notes. The frozen RTL, scripts and database stay
as they are.

A channel can rise above its maximum only when its delta is positive and the
reference's top bit is set, and fall below zero only when the delta is
negative and the reference's top bit is clear. The wrapped sum's top bit then
tells whether it did. The ECO therefore keeps the wrapped adder and adds,
behind each channel, two gates for these two conditions and a mux per bit
that the sum's top bit selects:

* top bit: the sum's top bit selects between "may rise" and "may not fall";
* other bits: the sum's top bit selects between the bit OR "may rise" and the
  bit AND "may not fall".

The sum's top bit comes last out of the adder, so it drives only mux selects.
Synthesis keeps the delta channels' inputs and results as whole nets, so that
the ECO script finds them by name in the flat netlist. At LANES = 3 the ECO
adds 144 cells (two gates and 5, 6 or 5 muxes a channel, and an OR and an AND
for every bit below the top) and moves 48 load pins, one for each result bit,
to the clamped nets. That is 192 changed instances, 0.24% of the 79,720 in
the signed-off layout without filler cells, against the limit of 1%.

The script (flow/eco.tcl) works on the signed-off routed database. It
removes the filler cells, adds the clamp cells at the mean position of the
pins they join, legalizes them with every other cell locked, routes again
only the nets that lost or gained a pin, and puts filler cells back. The
finish, GDS and view steps then run as for the frozen design. The ECO has its
own sign-off configuration with the same limits and a frozen table that
keeps ports, pins, pin order, outline, clock tree and the placement of every
cell but the filler cells. The patched RTL is synthesized again for the
equivalence checks. A short script counts the instances that the ECO added,
removed, moved, resized or reconnected against the start layout. That ECO
database is the one of release 1.0. Its script and rules run at the release
commit (651a0fa), where ``make check-release`` builds it.

The ECO database that is handed over now is laid out afresh instead (section
Repairs after release 1.0), since the repairs reach the resets and crossings
of every domain, well beyond what an ECO on the routed database can change.
It keeps the die, pad ring, keep-out, macro bands and the floorplan of the
frozen design, but not the placement of its cells.


130 MHz grade
=============

The grade ``hamlet_fbdec_130`` is the same chip with ``clk_core`` at
7.692 ns (130 MHz) and 0.231 ns of setup uncertainty. Every other clock,
port budget, board load, corner and limit stays as in the 115 MHz chip, and
so do the die of 2,820 um, the pad ring, the keep-out, the eight SRAMs and
LANES = 3. Its RTL is the frozen RTL with the ECO's patch, since the driver
has moved to saturating deltas, the two parser patches below and the repairs
(section Repairs after release 1.0), the same RTL as the ECO database, and
``make`` applies the patches to a copy. The grade has its own build folder, sign-off configuration and
limits, and its own layout from synthesis on.

The lane rate scales with the clock, so the grade's goal is
9.5 x 130 / 115 = 10.74 Mpixel/s a lane, 13% more than the 115 MHz chip.
The release's workload took 12,317 cycles, which is 10.81 a lane at
7.692 ns, so the goal leaves 0.6%. A full panel at 60 Hz (36.9 Mpixel/s)
would take 147.5 MHz at three lanes, beyond what the tile RAM allows.

Budgets at the slow corner with the 5% late derate:

- Tile RAM read: 6.50 ns clock to output at the tree's 0.16 ns clock slew,
  6.82 ns derated. With 0.12 ns of wire and buffer, 0.32 ns of setup and the
  uncertainty the path takes 7.49 ns, which leaves 0.20 ns for skew between
  the RAM clock pin and its capture flops.
- Table RAM read: about 5.71 ns derated, 6.26 ns with setup and uncertainty,
  so its read side spares about 1.4 ns.
- Code loop: four cycles a code, 30.8 ns. The table RAM address is driven by
  logic, and the release placed it at +0.597 ns at 8.695 ns, about -0.38 ns
  at 7.692 ns.
- SDRAM: about 80% of the peak (scan-out 39%, writes 36%, held tiles 5%).
  Host bus: about 36 of 48 MB/s.

The clock tree therefore schedules the lanes' RAMs. Each tile RAM clock is
fed at least 0.25 ns ahead of its lane's registers where the tree has a net
near it, its 64 read capture flops are put on late leaves at least 0.30 ns
behind them, in groups of eight along the RAM's data pins, each fed from
the leaf of its flops that lies nearest, and the stage after the capture
flops gives up that time. Each
table RAM clock is at least 0.40 ns behind its lane, so the code loop into
its address gains what the read side spares. Hold delay for an end with
under 2.5 ns of setup slack goes on the short branch of its hold path, and
hold repair keeps off nets and drivers with under 1.5 ns of setup slack and
pads only ends that miss its margin, so that it does not pad the segment
that the code loop shares. The routing stages time the shift scenes with
their wires, so that hold repair in shift pads only links that need it. A
late capture leaf is not a clock gate, so the scan stitching does not keep
it apart, and the scan links into it are checked for hold in shift. The
settings are in ``flow/hamlet_fbdec_130.tcl``. Run r23 records the trial,
and runs r24 and r25 the grade's layout to GDS and its sign-off.

An RTL change of the grade keeps every cycle count of the interface and the
code loop, is covered by the testbench as it stands, has the grade's netlist
proved against the grade's RTL, gets a fresh plan review, and goes in as a
patch on top of the ECO's patch. The plan allowed only changes that a timing
report of the grade asks for, and there is none of those. The grade carries
two other changes, both in the stream parser's host reset:

- ``grade/host_reset_dispatch.patch`` lets a tile whose header the parser
  has read go on to a lane after a host reset, with its payload filled with
  zeros, and counts a tile of zero length as whole once its header is in.
  Without it, a host reset that the parser first sees in the cycle that
  dispatches a tile sends no tile to a lane but marks the position busy, so
  the next tile for that position waits for ever, where the interface
  requires the tile to be written with its missing bytes as zero.
- ``grade/host_reset_last_byte.patch``, applied after the first, leaves
  ``core_dropped`` low in the cycle in which the parser takes a tile's last
  payload byte from its input register as it sees the link fall, because
  that tile goes to its lane whole. It changes that flag alone, so a lane's
  ready input reaches no other register through it.

Both keep every cycle count, and a stream without a host reset runs exactly
as before. A directed test of the parser (``make check-parser-reset``) cuts
the link in each parser state at 60 seeds that vary the lanes'
backpressure, the source's gaps and the packets, and must fail on the
released parser. The review of the changes is in the design review.

Repairs after release 1.0
=========================

Faults of the released RTL found after release 1.0 (design review, rows 37
to 44), and one of the crossing reset repair itself (row 46), are repaired
by the patches in repair/, which make applies after the ECO's patch and the
grade's two parser patches, in this order:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Patch
     - Change
   * - ``sdram_read_delay``
     - The read markers reach the arbiter seven cycles after the READ
       decision: command flops, pad flops, the part's edge, CAS latency 3
       and the capture flops (section SDRAM read capture).
   * - ``start_after_init``
     - Unit and copy starts wait for the end of the SDRAM initialization,
       so the fetch line checked at a start is the one at its first burst.
   * - ``code_end_short``
     - The code loop keeps whether fewer than 12 bits were left when a code
       started, and a window that matches no length then ends the tile
       short.
   * - ``reference_overflow_assertion``
     - The lane's reference buffer assertion allows an overflow only while
       the combiner drops a link.
   * - ``crossing_reset``
     - The crossing reset blocks of section Resets.
   * - ``host_reset_discard``
     - ``core_dropped`` for every taken byte that a host reset discards:
       the host side keeps a flag for a byte taken at the last edge, the
       core side counts the bytes left in the FIFO at its last edge before
       its side reset, and the parser reports a byte left in its input
       register.
   * - ``sdram_model_cl3``, ``reference_model_short``
     - The testbench's SDRAM model drives read data in the interface's
       window and checks turnaround, BURST TERMINATE, ``sdram_dqm`` and bus
       contention. The reference model ends a tile short on an unmatched
       window with fewer than 12 bits left.
   * - ``core_reset_host_port``
     - The core soft reset goes through the host port first (section
       Resets), so ``host_ready`` is low before the core enters reset.

The ECO database takes the grade's two parser patches too, so both
repaired databases have the same RTL. The repairs keep every cycle count of
the code loop. At the pins, read data are now taken at the edge that the
interface's section SDRAM gives, and a core soft reset enters the core up to
five ``clk_host`` cycles later than in release 1.0, once ``host_ready`` is low
(section Register ring of the interface). Synthesis of the repaired RTL keeps
13,391 registers, 75 more than the grade of run r27.
Runs r31 and r32 record the repaired databases.

Sizing
======

The first synthesis sets LANES within 3 to 5, nearest 31,500 cells. At
LANES = 4 it gave 74,748 cells, of which a lane is 12,365, because every IHP
flop has a reset pin and no enable, so a register bit costs a flop and a mux
(run r01). Three lanes, about 62,400 cells, is the count nearest 31,500, so
LANES is 3, and the decode rate is 28.7 Mpixel/s with the per-lane goal
unchanged. With the reset fixes that followed, the netlist has 65,825 cells
(run r03).

The planned size is therefore about 66,000 cells with eight SRAMs (six lane
RAMs and two line buffers), and the netlist had 65,868 cells at the RTL
freeze. The table of section Core and die keeps the statement of work's
estimate at four lanes.

The floorplan follows from that count. The standard cells take about 1.12 mm2
plus 0.19 mm2 for scan, so 52% utilization gives a core of 2,100.48 x
2,101.68 um and a die of 2,820 um with three lane bands of about 547 um. From
the RTL freeze on this outline is a locked goal (die area at most
7,952,400 um2), so the floorplan script takes it as given and the floorplan
check fails on any other die. Routing moved each table RAM one halo further
east, so the channel between the two RAMs of a band is 80 um (run r05).

RTL freeze
==========

The RTL is frozen at commit c6fc785. From there an RTL change needs a reason
from a report, a review or a failing test, and CI also runs coverage.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Display output registers loaded on the edge before the half in which
       they are shown, scan outputs moved ahead of the DDR muxes, a 13-cell
       ``disp_clk`` chain
     - sign-off timing of run r07: ``disp_data`` missed setup at ``disp_clk``
       by 1.15 ns at the fast corner, because the registers changed through
       the clock tree after the mux had switched to them, and the scan output
       gates behind the DDR muxes delayed bits 3:0 by about 1 ns more
   * - A select mux ahead of every display DDR mux, held low in test mode;
       ``clock_on_reg`` removed from ``disp_clk``, whose select mux bypasses
       the chain in test mode; the chain trimmed to 12 long cells, one medium
       and one short
     - sign-off of run r11: in shift ``disp_data`` missed the tester's 15 ns
       budget by 0.98 ns, from falling-edge registers and from the select,
       which toggled with the scan clock; setup at ``disp_clk`` missed by
       0.12 ns at the fast corner, since the chain could only move in 0.25 ns
       steps; and ``clock_on_reg`` gave the layout's timer a gating check that
       the sign-off timer does not infer, which needed a layout-only false
       path, while the display outputs are already blanked by their own
       resets (run r15)
