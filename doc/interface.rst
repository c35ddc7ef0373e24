======================
hamlet-fbdec interface
======================

hamlet-fbdec takes compressed tile updates from a USB controller on an 8-bit
host bus, keeps the framebuffer in an external x16 SDR SDRAM, drives a
1024x600 panel with 12-bit DDR data, and is configured through a serial
register ring. This document specifies what is seen at those ports and in the
registers, fully enough to verify the chip from it. The design behind it is
in the specification (hamlet-fbdec specification).

LANES is the number of decode lanes (3 to 5, 4 as planned). The host's
results never depend on it.


Ports
=====

Each port has one pad cell, named ``u_pad_<port>`` for a scalar and
``u_pad_<port>_<bit>`` for a bus bit. Budgets are the external delay at the
pin against the named clock, minimum and maximum in ns, as input or output
delays in the constraints. Every board load is 10 pF.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 22 14 30

   * - Port
     - Dir
     - Side
     - Pad cell
     - Clock
     - Budget (ns)
   * - ``clk_core``
     - in
     - north
     - sg13g2_IOPadIn
     - 115 MHz
     - clock, and ``clk_scan`` at 20 MHz in shift mode
   * - ``clk_sdram``
     - in
     - south
     - sg13g2_IOPadIn
     - 100 MHz
     - clock
   * - ``clk_pixel``
     - in
     - east
     - sg13g2_IOPadIn
     - 45 MHz
     - clock
   * - ``clk_host``
     - in
     - north
     - sg13g2_IOPadIn
     - 48 MHz
     - clock
   * - ``clk_ring``
     - in
     - north
     - sg13g2_IOPadIn
     - 10 MHz
     - clock
   * - ``rst_n``
     - in
     - north
     - sg13g2_IOPadIn
     - none
     - asynchronous, active low
   * - ``test_mode``
     - in
     - north
     - sg13g2_IOPadIn
     - none
     - static, high for scan
   * - ``scan_en``
     - in
     - north
     - sg13g2_IOPadIn
     - ``clk_scan``
     - 0.0 / 15.0 in shift mode, low and static in functional mode
   * - ``host_data[7:0]``
     - in
     - north
     - sg13g2_IOPadIn
     - ``clk_host``
     - 2.0 / 16.833. Bits 3:0 are scan inputs, 0.0 / 15.0 against
       ``clk_scan``
   * - ``host_valid``
     - in
     - north
     - sg13g2_IOPadIn
     - ``clk_host``
     - 2.0 / 16.833
   * - ``host_ready``
     - out
     - north
     - sg13g2_IOPadOut30mA
     - ``clk_host``
     - 0.0 / 8.833
   * - ``ring_in``
     - in
     - north
     - sg13g2_IOPadIn
     - ``clk_ring``
     - 5.0 / 80.0
   * - ``ring_out``
     - out
     - north
     - sg13g2_IOPadOut30mA
     - ``clk_ring``
     - 0.0 / 60.0
   * - ``sdram_clk``
     - out
     - west
     - sg13g2_IOPadOut30mA
     - from ``clk_sdram``
     - forwarded clock
   * - ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - south
     - sg13g2_IOPadOut30mA
     - ``sdram_clk``
     - -0.8 / 1.5
   * - ``sdram_ba[1:0]``, ``sdram_a[11:0]``
     - out
     - south
     - sg13g2_IOPadOut30mA
     - ``sdram_clk``
     - -0.8 / 1.5
   * - ``sdram_dqm[1:0]``
     - out
     - west
     - sg13g2_IOPadOut30mA
     - ``sdram_clk``
     - -0.8 / 1.5
   * - ``sdram_dq[15:0]``
     - inout
     - west
     - sg13g2_IOPadInOut30mA
     - ``sdram_clk``
     - out -0.8 / 1.5, in 2.5 / 6.0
   * - ``disp_clk``
     - out
     - east
     - sg13g2_IOPadOut30mA
     - from ``clk_pixel``
     - forwarded clock through the delay chain
   * - ``disp_de``, ``disp_hsync``, ``disp_vsync``
     - out
     - east
     - sg13g2_IOPadOut30mA
     - ``disp_clk``, both edges
     - -1.5 / 1.5
   * - ``disp_data[11:0]``
     - out
     - east
     - sg13g2_IOPadOut30mA
     - ``disp_clk``, both edges
     - -1.5 / 1.5. Bits 3:0 are scan outputs, 0.0 / 15.0 against
       ``clk_scan``

The ring has no board figure of its own. Its budget gives the far end 20 ns of
setup and 5 ns of hold at ``ring_in``, and lets ``ring_out`` change up to
40 ns after the rising edge of ``clk_ring``.

Pad order
---------

West and east run south to north, south and north run west to east. Each bus
runs from its high bit to its low bit in that direction. The corner cells are
``u_corner_sw``, ``u_corner_se``, ``u_corner_ne`` and ``u_corner_nw``
(sg13g2_Corner), and the supply pads are sg13g2_IOPadVdd, sg13g2_IOPadVss,
sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss, named by type, side and number (for
example ``u_pad_iovss_w0``).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Side
     - Pads in order
   * - West
     - ``sdram_clk``, ``sdram_dqm[0]``, ``sdram_dq[7]`` to ``[0]``,
       ``u_pad_iovss_w0``, ``u_pad_iovdd_w0``, ``sdram_dq[15]`` to ``[8]``,
       ``sdram_dqm[1]``
   * - South
     - ``clk_sdram``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``,
       ``sdram_ba[1]``, ``sdram_ba[0]``, ``sdram_a[5]`` to ``[0]``,
       ``u_pad_vdd_s0``, ``u_pad_iovdd_s0``, ``u_pad_iovss_s0``,
       ``sdram_a[11]`` to ``[6]``
   * - East
     - ``clk_pixel``, ``disp_clk``, ``disp_de``, ``disp_hsync``,
       ``disp_vsync``, ``disp_data[11]`` to ``[0]``, ``u_pad_vdd_e0``,
       ``u_pad_vss_e0``, ``u_pad_iovdd_e0``, ``u_pad_iovss_e0``
   * - North
     - ``host_data[7]`` to ``[0]``, ``host_valid``, ``host_ready``,
       ``clk_host``, ``clk_core``, ``u_pad_iovdd_n0``, ``u_pad_iovss_n0``,
       ``u_pad_vss_n0``, ``rst_n``, ``test_mode``, ``scan_en``,
       ``clk_ring``, ``ring_in``, ``ring_out``

Test mode
---------

With ``test_mode`` high, all domains run on ``clk_core`` (``clk_scan``), the
domain resets follow ``rst_n`` directly, ``host_data[3:0]`` feed scan chains
0 to 3 and ``disp_data[3:0]`` show their outputs. The other display data
and the strobes hold the value of their rising-edge registers for a whole
scan cycle, and ``disp_clk`` follows ``clk_core``. ``scan_en`` high shifts.
``rst_n`` must be high while shifting.


Host bus
========

A byte moves on each rising edge of ``clk_host`` at which ``host_valid`` and
``host_ready`` are both high at the pins. ``host_ready`` comes from a flop,
and the chip takes the byte of every edge at which it showed ``host_ready``
high. ``host_valid`` may fall at any time. ``host_ready`` falls when the host
FIFO is full or the parser stops the stream, and stays low whenever the host
domain, the host FIFO or the core domain is in reset.

Stream start
------------

After ``rst_n`` and after a reset of the host or core domain, the stream is
stopped: ``host_ready`` stays low and ``STATUS.stream_stopped`` reads 1. The
driver restarts it by writing 1 to ``CONTROL.stream_start``. ``host_ready``
can rise from then on and does so within 1 us when the FIFO has room. The
first byte taken after that is a packet start.

A ``stream_start`` write has no effect while the stream runs, or while the
host or core domain is in reset. The driver reads ``stream_stopped`` after the
write and writes again if it still reads 1.


Packets
=======

Packets follow each other without gaps. The first byte of a packet is its
type. Multi-byte fields are little-endian.

Table packet
------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Offset
     - Bytes
     - Content
   * - 0
     - 1
     - 0x01
   * - 1
     - 12
     - context 0 counts, ``count[L]`` for code lengths L = 1 to 12
   * - 13
     - 128
     - context 0 symbols in canonical order
   * - 141
     - 12
     - context 1 counts
   * - 153
     - 64
     - context 1 symbols
   * - 217
     - 12
     - context 2 counts
   * - 229
     - 32
     - context 2 symbols
   * - 261
     - 128
     - dictionary, 64 RGB565 colors of 2 bytes

A table packet is 389 bytes. Symbol entries beyond a context's total count are
loaded and never used by a well-formed code.

Tile packet
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Offset
     - Bytes
     - Content
   * - 0
     - 1
     - 0x02
   * - 1
     - 1
     - tile column x, 0 to 31
   * - 2
     - 1
     - tile row y, 0 to 18
   * - 3
     - 1
     - bit 0: 1 for a delta tile, decoded against the framebuffer content at
       its position. 0 for an intra tile, whose reference is all zero. The
       other bits are ignored.
   * - 4
     - 2
     - payload length n in bytes, 0 to 65,535
   * - 6
     - n
     - payload

A tile covers framebuffer lines 32y to 32y + 31 and pixels 32x to 32x + 31.

Other type bytes
----------------

A byte that starts a packet and is neither 0x01 nor 0x02 is dropped and sets
``STATUS.bad_packet``, and the next byte is taken as a packet start. A tile
packet with x above 31 or y above 18 is read to the end of its payload and
dropped, and sets ``bad_packet``. It is not counted in ``TILES_DONE``.


Code tables
===========

Each of the three contexts (context 0 for the first code of a pixel, 1 for
the second, 2 for the third) has a canonical prefix code of at most 12 bits.
Within a context, shorter codes come first, and codes of one length follow
the order of the symbol list.

The parser derives for each context and each length L from 1 to 12:

* ``first[1] = 0`` and ``first[L+1] = (first[L] + count[L]) << 1``
* ``limit[L] = (first[L] + count[L]) << (12 - L)``
* ``base[L] = count[1] + ... + count[L-1]``
* ``offset[L] = base[L] - first[L]``

``first`` and ``limit`` are kept to 13 bits. ``base``, ``offset`` and the
index below are kept modulo the context's list size N (128, 64 and 32 for
contexts 0, 1 and 2).

The payload is read MSB first, starting with bit 7 of payload byte 0. To
decode a code, the lane takes the next 12 bits as the window ``w``. The code
length L is the least length with ``w < limit[L]``. The index is
``offset[L] + (w >> (12 - L))`` modulo N, and the symbol is entry ``index``
of the context's symbol list (bits 7:0 of table RAM word ``B + index``, where
B is 0, 128 and 192). The lane then consumes L bits.

A table is well formed when ``first[L] + count[L]`` never exceeds ``2^L`` and
a context's counts add up to at most N. A table that breaks these rules still
loads, and decoding follows the rules above.

As an example, counts of 1, 1 and 2 for lengths 1, 2 and 3 give the codes 0,
10, 110 and 111, with limits 2048, 3072 and 4096 for lengths 1 to 3 and 4096
for the longer lengths. In context 0 the offsets are 0, 127 and 124, and a
window from 3072 to 3583 has length 3 and index 124 + 6 = 2 (modulo 128), the
third symbol.

The dictionary color i (0 to 63) is at packet offset 261 + 2i, low byte first.


Pixel coding
============

Pixels are decoded in raster order within the tile (row 0 left to right, then
row 1, and so on to row 31). The first code of a pixel is decoded in context
0, and its symbol gives the pixel's kind.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Symbol
     - Meaning
     - Codes
   * - 0 to 15
     - color cache entry 0 to 15
     - 1
   * - 16 to 31
     - run of (symbol - 15) pixels, 1 to 16, each equal to its reference
       pixel
     - 1
   * - 32
     - dictionary color, index in the next code (context 1)
     - 2
   * - 64 to 95
     - delta pixel, with the red delta (symbol - 64) here, the green delta
       in the next code (context 1) and the blue delta in the third
       (context 2)
     - 3
   * - 96 to 127
     - literal pixel, with red (symbol - 96) here, green in the next code
       (context 1) and blue in the third (context 2)
     - 3
   * - any other
     - bad code
     -

A context 1 symbol is used by its low 6 bits and a context 2 symbol by its
low 5 bits. Deltas are two's complement of the channel's width (5, 6 and 5
bits). Each channel of a delta pixel is the reference channel plus the delta,
modulo 2 to the power of the channel width. RGB565 holds red in bits 15:11,
green in 10:5 and blue in 4:0.

The reference of an intra tile is zero. The reference of a delta tile is the
framebuffer content at its position when its reference rows are read, which
the position rule (section Two tiles at one position) makes the result of
every earlier tile at that position.

Color cache
-----------

The cache has 16 entries, most recent first. At the start of every tile,
entry i holds dictionary color i. After each pixel decoded from a cache hit,
a dictionary color, a delta or a literal, that pixel's color moves to entry
0. A hit on entry i moves entry i, even if an earlier entry holds the same
color. A dictionary, delta or literal pixel whose color is in the cache moves
its first match, entry i, and entries 0 to i - 1 move to 1 to i. If the color
is not in the cache, entries 0 to 14 move to 1 to 15 and entry 15 is lost.
Run pixels leave the cache unchanged.

End of a tile
-------------

Let r be the payload bits not yet consumed. The window is padded with zero
bits past the end of the payload.

* A code whose length L is found and is at most r is decoded.
* With r of at least 12, a window that matches no length is a bad code.
* With r below 12, a code that matches no length or is longer than r ends the
  tile because the payload is used up.

The tile ends at the first of these events:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - Status bit
     - Leftover payload
   * - 1,024 pixels done, at least one whole byte left
     - ``tile_long``
     - read and dropped
   * - 1,024 pixels done, less than a byte left
     - none
     - dropped
   * - payload used up before 1,024 pixels
     - ``tile_short``
     - the last bits, fewer than one code, dropped
   * - bad code, or bad context 0 symbol
     - ``tile_error``
     - read and dropped

A run longer than the pixels left is clipped. A pixel whose codes are not all
decoded keeps its reference and leaves the cache unchanged, as does every
pixel after the end. The tile is written to the framebuffer in all cases and
counted in ``TILES_DONE``. A tile with a zero-length payload is written with
its reference and sets ``tile_short``.


Register ring
=============

Frame
-----

The ring runs on ``clk_ring``. ``ring_in`` is sampled on the rising edge, and
``ring_out`` changes after the rising edge. The line idles low, and a frame
starts with a 1 seen on an idle line. A frame has 45 bits, sent first bit
first:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Content
   * - 1
     - start
     - 1
   * - 4
     - hop
     - MSB first
   * - 1
     - write
     - 1 write, 0 read
   * - 7
     - address
     - MSB first
   * - 32
     - data
     - MSB first

A frame with hop 0 is for this chip. ``ring_in`` passes an input flop, so
the last bit is shifted in one edge after the edge that samples it, and a
write writes the register, or a read takes the register's value into the
data field, one edge after that, two edges after the last bit is sampled. A
soft reset bit then puts its domain into reset two or three edges of that
domain's clock later. The core's bit goes through the host port first.
``host_ready`` is low from the third or fourth ``clk_host`` edge after the
write, and the core domain enters reset at the second or third ``clk_core``
edge after the next ``clk_host`` edge (or after that edge itself, where
``host_ready`` was already low), so the core's bit needs ``clk_host``
running. A cleared bit passes the host side at the ``clk_host`` edge after
its synchronizer. Either way the frame is sent on with hop 15. A frame
with any other hop is sent on unchanged except for hop - 1. The chip stores a
whole frame and starts to send it on within 4 ``clk_ring`` cycles after
sampling its last bit. Start bits at ``ring_in`` must be at least 50 cycles
apart.

After ``rst_n`` rises, the first start bit may be sampled no earlier than the
fourth rising edge of ``clk_ring``. While the ring domain is in reset,
``ring_in`` is ignored and ``ring_out`` is low. A frame cut by the reset is
lost, and if part of it had been sent on, ``ring_out`` stays low for the
rest.

Register map
------------

Registers are 32 bits wide. Unused bits read 0 and writes to them are
ignored, as are writes to read-only registers. Other addresses read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x46420000 + LANES
     -
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - section CONTROL
   * - 0x02
     - ``STATUS``
     - RW1C
     - 0x100
     - section STATUS
   * - 0x03
     - ``TILES_DONE``
     - RO
     - 0
     - tiles whose last row burst is issued, 32 bits, wrapping
   * - 0x04
     - ``LATE_LINES``
     - RO
     - 0
     - active lines shown black because their fetch was late, wrapping
   * - 0x05
     - ``FB_ROW``
     - RW
     - 0
     - 12 bits, framebuffer base row
   * - 0x06
     - ``HOLD_ROW``
     - RW
     - 512
     - 12 bits, hold slot base row
   * - 0x07
     - ``GUARD``
     - RW
     - 12
     - 6 bits, guard lines of the raster hold, 1 to 63
   * - 0x08
     - ``H_ACTIVE``
     - RW
     - 1024
     - 11 bits, a multiple of 32, at most 1024
   * - 0x09
     - ``H_TOTAL``
     - RW
     - 1200
     - 12 bits
   * - 0x0A
     - ``H_SYNC_START``
     - RW
     - 1064
     - 12 bits
   * - 0x0B
     - ``H_SYNC_END``
     - RW
     - 1112
     - 12 bits
   * - 0x0C
     - ``V_ACTIVE``
     - RW
     - 600
     - 10 bits, at most 608
   * - 0x0D
     - ``V_TOTAL``
     - RW
     - 625
     - 10 bits
   * - 0x0E
     - ``V_SYNC_START``
     - RW
     - 603
     - 10 bits
   * - 0x0F
     - ``V_SYNC_END``
     - RW
     - 607
     - 10 bits
   * - 0x10
     - ``HELD_TILES``
     - RO
     - 0
     - tiles started into a hold slot, 32 bits, wrapping

Every register is reset by ``rst_n`` only. The counters count events that
cross from other domains, and a read can lag an event by a few cycles of
``clk_ring``. ``TILES_DONE`` and ``HELD_TILES`` may include a tile that a
later core or SDRAM reset cut.

CONTROL
-------

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Bit
     - Name
     - Function
   * - 0
     - ``scanout_enable``
     - 1 runs scan-out
   * - 1
     - ``stream_start``
     - writing 1 restarts a stopped stream, reads 0
   * - 4
     - ``soft_reset_host``
     - host domain held in reset while 1
   * - 5
     - ``soft_reset_core``
     - core domain held in reset while 1
   * - 6
     - ``soft_reset_sdram``
     - SDRAM domain held in reset while 1
   * - 7
     - ``soft_reset_pixel``
     - pixel domain held in reset while 1

A soft reset bit must stay set for at least 8 ``clk_ring`` cycles.

STATUS
------

Bits 0 to 7 are set by events and cleared by writing 1. An event in the same
cycle as the clear leaves the bit set. Bit 8 is a level and ignores writes.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Set when
   * - 0
     - ``tile_short``
     - a tile's payload was used up before 1,024 pixels
   * - 1
     - ``tile_long``
     - a tile had whole payload bytes left after 1,024 pixels
   * - 2
     - ``tile_error``
     - a tile ended on a bad code
   * - 3
     - ``bad_packet``
     - an unknown type byte or a tile position out of range
   * - 4
     - ``late_line``
     - an active line was shown black because its fetch was late
   * - 5
     - ``core_dropped``
     - a host reset discarded a byte taken from the bus or cut a packet
       (section Resets in mid-transfer), or an SDRAM reset found the link
       to the core up (set at every such reset, whether or not work was in
       flight)
   * - 6
     - ``sdram_dropped``
     - the SDRAM domain dropped partial work after a reset of the core or
       pixel domain
   * - 7
     - ``pixel_dropped``
     - the pixel domain dropped a line after a reset of the SDRAM domain
   * - 8
     - ``stream_stopped``
     - reads 1 while the stream waits for ``stream_start``


SDRAM
=====

The part is a 128 Mbit x16 SDR SDRAM with 4 banks, 4,096 rows and 512
columns, run at CAS latency 3 with full-page bursts. Commands, address, mask
and write data leave on ``clk_sdram`` flops and are sampled by the part at
the rising edge of ``sdram_clk``. The chip drives ``sdram_dq`` only in write
data cycles.

Command rules
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Parameter
     - Cycles
     - Rule
   * - tRCD
     - 2
     - ACTIVE to READ or WRITE in the same bank
   * - tRP
     - 2
     - PRECHARGE to ACTIVE in the same bank
   * - tRC
     - 7
     - ACTIVE to ACTIVE in the same bank
   * - tRAS
     - 5
     - ACTIVE to PRECHARGE in the same bank
   * - tWR
     - 2
     - last write data to PRECHARGE
   * - tMRD
     - 2
     - MODE REGISTER SET to the next command
   * - tRFC
     - 7
     - AUTO REFRESH to the next command
   * - refresh
     - 1,560
     - at most this many cycles between AUTO REFRESH commands

* Initialization starts when the SDRAM domain leaves reset: PRECHARGE ALL
  four cycles later, then 10,000 cycles of NOP with ``sdram_dqm`` high, then
  PRECHARGE ALL, two AUTO REFRESH, and MODE REGISTER SET with ``sdram_a`` =
  0x037 and ``sdram_ba`` = 0 (CAS latency 3, sequential, full page). Every
  initialization runs this way, after a reset of the SDRAM domain alone too.
* The part accepts only NOP or COMMAND INHIBIT for 100 us after its supply
  and clock are stable, so ``rst_n`` must rise at least 100 us after the
  supply and ``clk_sdram`` are stable.
* While the SDRAM domain is in reset, the pins show NOP (``sdram_ras_n``,
  ``sdram_cas_n`` and ``sdram_we_n`` high) with ``sdram_dqm`` high.
* A page burst is stopped with BURST TERMINATE or PRECHARGE. In a write,
  ``sdram_dqm`` is high in any cycle in which the part would otherwise write a
  word that is not part of the burst.
* For a READ at edge k, the part drives the first word from 6.0 ns after
  edge k + 3 until 2.5 ns after edge k + 4. The chip captures it at edge
  k + 4.

Address map
-----------

Addresses are 16-bit words.

.. list-table::
   :header-rows: 1
   :widths: 24 20 28 28

   * - Region
     - Bank
     - Row
     - Column
   * - Framebuffer line l (0 to 607), pixel p (0 to 1023)
     - ``l[1:0]``
     - ``FB_ROW + 2 * (l >> 2) + p[9]``
     - ``p[8:0]``
   * - Hold slot s (0 to 3) of lane k, tile row r (0 to 31), pixel p (0 to 31)
     - ``r[1:0]``
     - ``HOLD_ROW + 4k + s``
     - ``32 * (r >> 2) + p``

The framebuffer takes rows ``FB_ROW`` to ``FB_ROW + 303`` of each bank and
the hold slots rows ``HOLD_ROW`` to ``HOLD_ROW + 4 LANES - 1``. The driver
keeps the two ranges apart and below row 4,096. Otherwise the content of the
overlapping rows is undefined.

Arbitration
-----------

The arbiter serves scan-out line fetches first (bursts of at most 128 words),
then refresh, then one round robin over the lanes (each lane's requests in
its own order) with the hold slot copy engine as its last member. A lane's
reference read of a row follows its own write of that row.


Display output
==============

The display timing counts pixel clocks h from 0 to ``H_TOTAL`` - 1 within a
line, and lines v from 0 to ``V_TOTAL`` - 1 within a frame.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Output
     - High when
   * - ``disp_de``
     - h < ``H_ACTIVE`` and v < ``V_ACTIVE``
   * - ``disp_hsync``
     - ``H_SYNC_START`` <= h < ``H_SYNC_END``
   * - ``disp_vsync``
     - ``V_SYNC_START`` <= v < ``V_SYNC_END``, for whole lines

While ``disp_de`` is high the pixel shown is framebuffer line v, pixel h. Its
RGB565 value is widened by bit replication to ``R8 = {R5, R5[4:2]}``,
``G8 = {G6, G6[5:4]}`` and ``B8 = {B5, B5[4:2]}``. ``disp_data`` carries
``{R8, G8[7:4]}`` in the first half of the pixel clock, sampled at the rising
edge of ``disp_clk``, and ``{G8[3:0], B8}`` in the second half, sampled at the
falling edge. ``disp_de`` and the syncs hold their value through both halves.
In blanking ``disp_data`` is 0.

``disp_clk`` is ``clk_pixel`` through a fixed delay of about 4.6 ns typical,
so the data are stable around both of its edges. It runs whenever
``clk_pixel`` runs. When scan-out is disabled, or the pixel domain is in
reset, ``disp_de``, the syncs and ``disp_data`` are 0.

When scan-out starts (``scanout_enable`` rising, or the end of a pixel reset
with ``scanout_enable`` set), the timing starts at h = 0 of line
``V_TOTAL - GUARD - 1`` (modulo ``V_TOTAL``), so the first line fetched is
``V_TOTAL - GUARD``. With ``GUARD`` above ``V_TOTAL - V_ACTIVE`` that line
lies inside the active lines, and the active lines shown before the first
line 0 after the start are black and not counted in ``LATE_LINES``. A reset of
the SDRAM domain alone does not restart the timing.

Line fetch
----------

The fetch of line v + 1 (modulo ``V_TOTAL``) starts at the start of display
line v. Blanking lines are counted but not fetched. An active line whose
fetch has not finished when the line starts is shown with ``disp_data`` 0
throughout, counted in ``LATE_LINES`` and sets ``STATUS.late_line``. The fetch
takes about 10.7 ns per pixel of ``H_ACTIVE``, so a frame programmed for a
short simulation fetches in time when a line of ``H_TOTAL`` pixel clocks lasts
longer than ``H_ACTIVE`` x 10.7 ns + 1 us.


Where requests meet
===================

Two tiles at one position
-------------------------

A tile position is busy from dispatch until the tile is complete in the
framebuffer, a hold slot copy included. The parser holds a tile for a busy
position, and with it the stream, until the position clears. The second tile
therefore decodes against the result of the first, and tiles at one position
land in stream order. Tiles at different positions complete in any order, and
the framebuffer ends the same.

Table packet while lanes are busy
---------------------------------

A table packet waits in the parser until no lane has a tile queued or
decoding. The parser then loads the tables into all lanes and only then
reads the next packet. Every tile before the table packet decodes with the
old tables and every tile after it with the new ones. Write-back of earlier
tiles may still run, since it does not use the tables.

Dispatch and long tiles
-----------------------

A tile goes to the next lane in round-robin order whose payload ring has room
for its whole payload and whose descriptor queue (two deep) is not full. A
tile with more than 1,792 payload bytes goes instead to the next lane in
order that is idle with an empty ring, and the parser streams its payload as
the ring frees up. The stream waits while no lane qualifies. A long tile
decodes like any other. At most 1,024 pixels are used and the rest of its
payload is read and dropped.

Raster hold
-----------

From the start of display line v, the fetch line F is v + 1 (modulo
``V_TOTAL``, section Line fetch), and F counts through blanking. A tile write
or a hold slot copy for tile row y is a unit of 32 row bursts. It starts into
the framebuffer only if scan-out is not running or F lies outside lines
``32y - GUARD`` to ``32y + 31``. Only the window of row 0 wraps, so its guard
is the last ``GUARD`` lines of the frame. Lines at or beyond ``V_TOTAL`` are
never met by F, so they narrow the window of the last tile rows. Scan-out is
running while ``scanout_enable`` is set and neither the pixel nor the SDRAM
domain is in reset. ``GUARD + 32`` must be below ``V_TOTAL`` while scan-out
runs. Otherwise F always lies in the window of some tile row, whose units then
never start, the lanes fill their hold slots and the stream waits until
scan-out is disabled.

The rule holds at the moment a unit starts. Its first row burst follows at
the SDRAM pins within 1,400 cycles of ``clk_sdram`` (14 us), which covers one
scan-out line fetch (1,088 cycles at ``H_ACTIVE`` = 1024), a refresh and two
turns of the round robin (the lane's own reference read may come first)
with a burst of up to 38 cycles for each member at LANES = 3, plus the
command path to the pads.

A finished tile that may not start goes into a free hold slot of its lane
(four per lane) and counts in ``HELD_TILES``. With all four full, the lane
waits. A held tile is copied into the framebuffer as a unit once the same
condition holds, one copy at a time.

What the host sees is that every displayed frame shows each tile either as it
was before an update or as it is after it, never a mix. Which tiles are held,
and the order of copies, depend on timing inside the chip and are free.

Scan-out against tile writes
----------------------------

With scan-out stopped, tiles go straight to the framebuffer. When scan-out
starts, the fetch line begins ``GUARD`` lines before line 0 (section Display
output), which gives a unit already running for row 0 ``GUARD`` lines to
finish before line 0 is fetched. A unit running for any other row has at
least 32 lines.

Ring writes during traffic
--------------------------

Configuration registers reach other domains as static levels. Each may change
only while the unit that reads it is idle.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Registers
     - May change while
   * - ``FB_ROW``, ``HOLD_ROW``
     - scan-out is disabled and no tile is in the decoder (every tile
       accepted with a valid position has been counted in ``TILES_DONE``)
   * - ``GUARD``, ``H_*``, ``V_*``
     - scan-out is disabled
   * - ``CONTROL``, ``STATUS``
     - at any time

A change outside these times reaches its readers at an undefined cycle, bit
by bit. Until the condition next holds, the panel may show wrong pixels and
timing, and tiles may be written to or read from wrong SDRAM rows, after which
the content of those rows is undefined. No unit hangs and no handshake is
lost, and once the condition holds again the chip behaves as specified.

Resets in mid-transfer
----------------------

A tile is accepted once the stream parser has decoded its 6-byte header.
Bytes that the bus has taken but the parser has not yet decoded stand in the
8-byte host FIFO, cross into ``clk_core`` or wait in the parser's one-byte
input register. A host reset discards all of them but the byte in the input
register, which the parser may still decode in the cycle in which it sees
the reset. Whether it does depends on the parser's state and on the
reset's phase against ``clk_core``. After
a reset of one domain alone, each tile accepted before the reset is either
complete in the framebuffer or leaves its position undefined until the next
tile for that position completes. Every other position keeps its content.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Domain
     - Outcome at the pins and registers
   * - host
     - ``host_ready`` low, stream stopped until ``stream_start``. An accepted
       tile whose payload was cut is decoded as if its missing bytes were
       zero, and written. A packet whose header the parser had not decoded
       in full is dropped. A table
       packet cut part-way leaves the tables undefined until the next table
       packet. ``core_dropped`` is set if the reset discards a byte taken
       from the bus, or cuts a packet that the parser had decoded in part.
       It stays low when every byte taken has been decoded and the last
       packet is whole, as for a tile whose last payload byte the parser
       decodes from its input register in the cycle in which it sees the
       reset.
   * - core
     - ``host_ready`` low before the core domain enters reset, and bytes
       taken before it fell are discarded with the host FIFO. Stream stopped
       until ``stream_start``. Tiles in
       flight are lost, except those whole in a hold slot, which are still
       copied. The code limits are zero until the next table packet,
       so every tile before it ends on a bad code and is written with its
       reference. ``sdram_dropped`` is set at every core reset, whether or
       not the SDRAM domain had part of a tile.
   * - SDRAM
     - SDRAM pins NOP with ``sdram_dqm`` high, then a full initialization.
       Tiles in flight or held are lost or written with undefined content.
       The part gets no refresh from the
       start of the reset to the end of initialization, so the rest of the
       framebuffer survives only a reset well below its 64 ms refresh period.
       The display timing runs on, and active lines are shown black and
       counted late until fetches resume. ``core_dropped`` is set, and
       ``pixel_dropped`` too if scan-out was enabled.
   * - pixel
     - Display outputs 0 during the reset, then the timing restarts as in
       section Display output. Tiles are not affected. ``sdram_dropped`` is
       set if scan-out was enabled.
   * - all (``rst_n``)
     - Every register returns to its reset value, the SDRAM initializes and
       the stream is stopped.

After a core or SDRAM reset, the next tile waits in the parser until all
tiles from before the reset have been dropped or completed. When both sides
of a crossing are reset together, the dropped bits that the table gives for
that crossing are free.

Malformed and truncated tiles
-----------------------------

A tile whose payload does not match its codes ends at the first event of
section End of a tile. Missing pixels keep their reference, leftover bytes
are read and dropped, the tile is written and counted, and a status bit
records the case. No lane or parser waits on a malformed tile, so the next
packet, a table packet included, proceeds as usual.
