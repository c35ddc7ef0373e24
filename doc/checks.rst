======
Checks
======

Besides sign-off, we run five checks of our own in the simulator. The first
starts the whole chip from unknown state and checks that a reset leaves every
control output defined and quiet. The second shifts a pattern through the four
scan chains of the placed netlist, since sign-off does not trace the chains.
Both use the PDK's cell, IO and SRAM models where they are installed. The
third drives the repaired stream parser alone through host resets in each of
its states, since the testbench meets the parser's dispatch cycle only at
some reset phases. The fourth runs the chip bench's directed runs of the
repairs, which the sign-off bench does not hold, and the fifth the crossing
reset blocks under resets of one domain at random phases. A sixth check
counted what the ECO of release 1.0 changed in the layout.

Each script exits non-zero on any miss, and also when a tool, a model, the
netlist or the result line is missing.

.. list-table::
   :header-rows: 1
   :widths: 14 38 20 28

   * - Check
     - What it does
     - How to run
     - Seen to fail on
   * - Four-state reset (``scripts/four_state_check.sh``, bench in
       ``tests/four_state``)
     - All inputs and flops start at X. The five clocks run at their
       functional periods. ``rst_n`` is held low for the minimum of 8
       ``clk_ring`` cycles with ``test_mode``, ``scan_en``, ``host_valid``
       and ``ring_in`` low and ``sdram_dq`` undriven, then released. From
       20 ns after the assertion to the release, and again for 2 us after
       a 2 us settling window, every 0.5 ns: ``host_ready`` and
       ``ring_out`` low, the SDRAM pins at NOP with ``sdram_dqm`` high and
       ``sdram_dq`` released, ``disp_de``, the syncs and ``disp_data`` low,
       ``sdram_clk`` and ``disp_clk`` known. The second window still falls
       in the stopped stream, disabled scan-out and 100 us SDRAM
       initialization that follow ``rst_n``, so the same values apply.
     - ``make four-state`` for the RTL, ``make four-state
       CHECK_NETLIST=FILE`` for a netlist (a layout netlist also reads the
       empty bond pad model in ``tests/models``)
     - An RTL copy with the reset of ``host_ready_reg`` removed
       (``tests/four_state/make_reset_mutant.py``): ``MISS in reset:
       host_ready is x at 21.000 ns, must be 0``, exit 1. A netlist
       synthesized from an RTL copy with the reset of the SDRAM
       controller's ``init_state`` removed: ``MISS after reset:
       sdram_ras_n is x at 2801.000 ns, must be 1``, and the same for
       ``sdram_cas_n``, ``sdram_we_n`` and ``sdram_dqm``, exit 1.
   * - Scan shift (``scripts/scan_shift_check.sh``, bench and scripts in
       ``tests/scan_shift``)
     - ``trace_chains.py`` follows each chain from the ``host_data[c]``
       input pad through the SCD pins (buffers, inverters and lockup
       latches allowed) and fails on a fork, a loop, a chain that does not
       reach ``disp_data[c]``, a scan flop outside the chains, a plain flop
       other than a synchronizer first stage, an SCE pin off ``scan_en``, a
       change of clock tree without a lockup latch (a change from a
       falling-edge to a rising-edge flop needs none), a lockup latch after
       a falling-edge flop, or a chain count other than four. The lengths it finds are compared with the placement
       log's chain report where there is one. The bench then sets
       ``test_mode``, ``scan_en`` and ``rst_n`` high, runs ``clk_core`` at
       20 MHz and shifts 16 bits of a walking one, their inverse and then
       pseudo-random bits into each chain. It compares ``disp_data[3:0]``
       bit by bit once each chain's length has passed, at least 257 bits a
       chain. Any mismatch or X fails.
     - ``make scan-shift`` for the newest netlist in ``build/layout``, or
       with ``CHECK_NETLIST=FILE``
     - A placed test netlist of 1,415 scan flops, with one flop taking its
       scan input from two flops back
       (``tests/scan_shift/make_chain_mutant.py``): ``chain 1 forks at net
       q482``, ``96 scan flops are in no chain``, ``layout reports 354
       flops, trace finds 258``, exit 1. The same netlist with that flop's
       ``RESET_B`` tied low (``--kind reset``), which the trace accepts:
       ``chain 1: 354 flops, 257 bits compared, 135 mismatches``, exit 1.
       The synthesized netlist with every flop swapped and stitched into
       four chains, and one lockup latch bypassed by hand: ``chain 3
       changes clock tree at u_clocks.u_reset_host.sync_stage2_reg$_DFF_PN0_
       without a lockup latch``, exit 1. The placed netlist of run r09,
       whose chain 0 had a lockup latch after the display's falling-edge
       flops: first ``chain 0: 3304 flops, 257 bits compared, 113
       mismatches`` in the bench, and with the latch rule ``chain 0: lockup
       latch scan_lockup_0 follows a falling-edge flop and holds its bit a
       cycle more``, exit 1.

   * - Parser under host resets (``tests/cases/parser_host_reset_tb.sv``)
     - The grade's ``stream_parser`` alone, with a model of the host FIFO
       (emptied while the link is down) and of three lanes with two-deep
       descriptor queues, a payload ring read at a random pace and random
       ``tile_ready``, ``payload_ready`` and ``lane_idle`` delays. Each of
       60 seeds sets the backpressure level, the source's valid gaps, the
       packets, the link-down phase and its length (100 to 159 cycles).
       Fourteen cases cut ``host_link_up``: in every cycle from the last
       header byte to the descriptor (found from the ports by an uncut
       replay, so the dispatch cycle is among them), in a wait on a busy
       position, in the payload, after 1 to 5 header bytes, with
       zero-length, bad-position and oversize tiles, before and inside a
       table packet (in a lane wait, the counts, the symbols and the
       dictionary), between packets, with a descriptor or payload word
       waiting for a lane, with the last payload byte of a tile in the
       input register (payload lengths 1, 8, 9 and one random), and with a
       core reset during the flush. From the ports only, it checks one
       descriptor for each tile whose header was decoded and none for one
       cut in its header, zero payload bytes after the cut (the byte in
       the input register may arrive whole or as zero, the same at every
       port), ``core_dropped`` pulsed when a packet was cut or the byte in
       the input register was discarded and low when every byte was decoded
       and no packet was cut, ``bad_packet`` as the interface gives it,
       every table word and code limit of the next table packet, no table
       write while a lane holds a tile, and that the resent tile for the
       cut position is dispatched with its own bytes.
     - ``make check-parser-reset`` (60 seeds, about 12 s), also run by CI,
       ``make signoff-eco`` and ``make signoff-130``;
       ``PARSER_TEST_RTL=rtl`` for the released parser
     - The released parser (``PARSER_TEST_RTL=rtl``): all 60 seeds fail,
       first ``dispatch[1]: cut tile has one descriptor with length 74``
       (run r28). The grade's parser of run r27, without the report of the
       input register's byte: all 60 seeds fail, first ``zero_length[1]:
       core_dropped pulsed for the byte left undecoded in the input
       register``, and the same for the repaired parser with that report
       held low (r28). The grade's parser without its second patch
       fails the 8 ``last_byte`` trials that take the byte on every seed
       (r27).
       Scratch copies of the grade's parser with the table address or
       limit counter not cleared, a flush that overwrites a waiting
       payload word, a descriptor withdrawn without ``tile_ready``, or the
       first patch without ``S_CHECK``: each fails (the limit counter on
       56 of 60 seeds, the others on all 60).
   * - Repair runs (``tests/cases/repair_runs.patch``,
       ``scripts/bench_runs.sh``)
     - Five directed runs of the chip bench, applied as a patch to a copy
       of the repaired sources: read_order (a tile whose row 0 holds 32
       colors, read back on line 0 and as a delta tile of runs alone),
       init_start (units started while the SDRAM initializes after its
       reset, checked against the fetch line found from the display
       ports), code_short (payloads that run out on an unmatched window
       with 8 to 11 bits left, and 12 or more for ``tile_error``),
       reset_overflow (SDRAM and host resets timed, from the lanes'
       reference counts, to when zero words meet a full buffer) and
       host_reset_bytes (host resets with bytes in the host FIFO, one
       type byte waiting, an idle stream, and at random bytes of a tile
       stream, against ``core_dropped``), and host_ready_core_reset, which
       holds ``host_valid`` high through 16 core soft resets spread over a
       grid of ``clk_host`` and ``clk_core`` phases and fails on a byte
       taken at the pins at any ``clk_host`` edge after the core domain's
       reset asserts, until the stream restarts. It also fails when the
       bus took no byte just before the reset, ``host_valid`` fell, or the
       core reset was not seen. A run passes on the bench's pass
       line with exit 0; a run that never reaches a result line fails in
       both directions.
     - ``make check-repairs`` (about a minute), also run by CI and
       ``make signoff-eco``; ``make check-repairs-unrepaired``,
       ``make check-repairs-port-unrepaired``
     - The copy without the RTL repairs (``make
       check-repairs-unrepaired``, run r28): every run fails, read_order
       with ``frame 1 tile (0,0) matches no whole version``, init_start
       with ``unit for tile row 1 starts with F = 40, inside lines 16 to
       63``, code_short with ``STATUS reads 00000004, expected
       00000001``, reset_overflow on the assertion
       ``reference_buffer_overflow``, host_reset_bytes with
       ``STATUS.core_dropped reads 0, expected 1``. host_ready_core_reset
       passes there, since the released host side drops ``host_ready`` at
       once. The repaired RTL without ``core_reset_host_port`` (``make
       check-repairs-port-unrepaired``, r31): 48 late edges, three at
       each of the 16 resets, the earliest 0.712 ns after the reset.
   * - Crossing resets (``tests/cases/crossing_reset_tb.sv``,
       ``tests/cases/host_reset_discard_tb.sv``)
     - The crossing reset blocks of the repaired RTL with a FIFO and a
       pulse channel each way between every pair of domains, under soft
       resets of one domain at random phases and lengths, checking that
       no pointer or toggle a running side samples moves, and that no word
       or pulse is lost, doubled or stale. The host FIFO with
       ``host_if`` under host and core resets, checking that
       ``core_dropped`` pulses exactly when a taken byte was not
       delivered. Each runs with the RTL's synchronizer and with a model
       that resolves an input changing near the edge one edge late at
       random (``tests/cases/sync_bit_random.sv``). The seed sets the
       clock phases and the reset sequence.
     - ``make check-crossing-reset`` (4 cases at 5 seeds), also run by CI
     - A copy whose link reset does not wait for the far side's: the 10
       runs of ``crossing_reset_tb`` fail, for example ``host-core: A to B
       read pointer moved from 011 to 000 while the far side runs``, and
       the 10 of ``host_reset_discard_tb`` pass (r31). A copy with the
       link reset of one stage and no wait fails all 20, for example
       ``byte 34 delivered as 0``.
   * - ECO instance count (``scripts/check_eco.py``)
     - Counts the instances that the ECO database adds, removes, moves,
       resizes or reconnects against the frozen database of release 1.0,
       filler cells aside, and fails on a moved or removed cell or on 1%
       or more. Release 1.0's ECO passed it at 651a0fa (232 instances,
       0.299%, run r20). The repaired ECO database, laid out afresh, fails
       it (listed in signoff/pending).
     - ``make check-eco``, also run by ``make signoff-eco``
     - The ECO DEF with one cell moved by a site: ``moved: 1 (first:
       _052920_)``, ``FAIL: cells of the start layout were moved or
       removed``, exit 1 (run r12).

Limits
======

* The RTL run is optimistic about X. A ``case`` on an unknown state takes no
  branch, so the RTL copy with ``init_state`` left unreset passes and only
  the netlist run catches it. The four-state check must therefore run on
  the synthesized or placed netlist as well as on the RTL.
* ``sdram_a`` and ``sdram_ba`` are only counted when unknown, not failed,
  because the part ignores them during NOP.
* ``sdram_dq`` is required to stay released through the whole run because
  no write can happen during SDRAM initialization. Release after a write
  burst is left to the testbench.
* The scan bench runs the PDK's cell models without delays. It proves the
  chain order, lengths and the scan-out path, not shift timing, and the
  lockup latches are checked only for their place and clock, since every
  domain shifts on the same ``clk_core`` net. A simulator that lets a flop
  output change before a later branch of the same clock has fired loses
  bits on these models; ours shifted two flops correctly behind 8 and 40
  buffers of clock skew, and the bench relies on that.
* Capture is not simulated, and no fault coverage is measured.
* The floorplan check in CI (``make check-floorplan``) holds the placed
  chains to the same rules on lockup latches. It failed on the first
  placement after the stitching change, which then had no latch after the
  falling-edge flops, and was corrected. Its rule against a latch after a
  falling-edge flop has not been seen to fail: it reads only a placed DEF,
  and the r09 placement was not kept.
* The directed parser test judges the byte in the input register at a cut
  from its own model of the byte handshake, not from the parser. The
  link-down phase within a cycle changes nothing for an RTL parser that
  samples on rising edges, and link drops shorter than 100 cycles, which
  the minimum host reset rules out, are not run. A held header, type or
  table byte shows at no port, so for those only the missing descriptor,
  ``bad_packet``, ``core_dropped`` and a clean restart are checked. The
  lanes' ``tile_ready`` falls at random, more often than the lane's
  two-deep queue would make it, and a waiting descriptor or payload word
  is compared only at its handshake. ``combiner_idle``, ``sdram_link_up``
  and ``sdram_quiet`` stay high, so an SDRAM reset during a flush is not
  run. The layout of the table write port is taken from the package, since
  the interface gives only the lane's view of it. The ``last_byte`` case
  cuts on the one edge at which the parser would take the byte and on one
  edge at which a lane holds it back, not on every edge at which the byte
  waits, and a parser that never takes a held byte passes it through the
  branch that expects a zero byte and the flag.
* The tracer recognizes buffers, inverters and delay cells by their
  ``sg13g2_buf``, ``sg13g2_inv`` and ``sg13g2_dlygate`` names, and the
  synchronizer first stages by ``sync_stage1`` in the instance name.
* The repair runs decide only from ports and the bench's models, but
  reset_overflow chooses the moment of its reset from the lanes' reference
  counts, and hits a full buffer about once in three to six resets: seed 1
  meets it in lane 1, and seed 3 not at all. host_ready_core_reset cannot
  tell the host side taking a core reset at the third edge from the fourth,
  which the interface allows, since the core enters reset at the second
  ``clk_core`` edge in simulation. init_start allows two lines between a unit's start and its
  first framebuffer word, a figure chosen, not measured.
* The crossing reset tests run the blocks with the FIFOs and pulse
  channels alone, not inside the chip, and resolve a late synchronizer
  input in zero-delay simulation only by the random model.
