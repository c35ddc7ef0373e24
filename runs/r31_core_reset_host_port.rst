================================================================
r31: core soft reset through the host port, ECO database again
================================================================

With the crossing reset blocks of run r28, a core reset reached the host
side of the host FIFO only through a two-flop synchronizer of ``clk_host``,
and ``stream_enabled`` fell into another. ``host_ready`` therefore stayed
high at two to four ``clk_host`` edges after the core domain had entered
reset, and the bus handed over bytes that the FIFO's reset discarded. The
requirements allow no transfer while the logic behind a port is in reset.

Repair
======

``repair/core_reset_host_port.patch`` takes ``CONTROL.soft_reset_core``
into ``clk_host`` first, where it holds ``host_ready`` low from the next
edge. ``host_port_closed_reg`` is set at an edge that shows ``host_ready``
low, and only that flag, synchronized into ``clk_core``, starts the core's
reset synchronizer. ``rst_n`` and a host reset still clear ``host_ready``
at once. The specification's section Resets and the interface's section
Register ring give the latency.

A reviewer outside the change ran the sign-off crossing check on its first
build and a scratch bench of the host port (design review, rows 49 to 53)::

    fail unlisted/func: 1 crossings with no [[crossing]] entry:
      u_host_if.host_port_closed_reg (clk_host) to u_clocks.u_soft_core.sync_stage1_reg (clk_core)
    fail reset/rst_n: rst_n to u_host_if.host_port_closed_reg: stage 1 of 2 (u_host_if.host_port_closed_reg)
      must feed one flip-flop of its own clock and nothing else, and feeds u_clocks.u_soft_core.sync_stage1_reg

The flag joined the crossing list as a level into a synchronizer, and it is
now cleared by ``rst_n`` through a ``clk_host`` reset synchronizer of its own
(``u_reset_host_chip``), so that a core soft reset still passes while the
host domain is held in reset. The layout started on the first build was
stopped at its GDS and laid out again from synthesis. The review also
corrected the core reset's shortest length to 737 ns and found that the
crossing reset benches replayed one reset sequence at every seed, which
they no longer do.

Tests
=====

The repair run host_ready_core_reset holds ``host_valid`` high through 16
core soft resets, placed over a 4 by 4 grid of ``clk_host`` and
``clk_core`` phases, and fails on a byte taken at any ``clk_host`` edge
after the fall of the core domain's reset until the stream restarts.

.. list-table::
   :header-rows: 1

   * - host_ready_core_reset, seed 1
     - repaired RTL without the mend
     - with the mend
   * - core resets seen
     - 16 of 16
     - 16 of 16
   * - bytes taken after the reset asserted
     - 48, three at each reset
     - 0
   * - smallest gap from the last byte to the reset
     - -62.3 ns
     - +31.1 ns
   * - CONTROL write to core reset
     - 8.8 to 17.1 ns
     - 73.4 to 99.6 ns

``make check-repairs-port-unrepaired``::

    bench_runs: host_ready_core_reset fail, exit 0, 6 s, first message: BENCH FAIL at 126352418:
      reset 0: byte taken 0.712 ns after the core domain entered reset
    bench_runs: PASS, all 1 runs failed as expected

``make check-crossing-reset`` passes 4 cases at 5 seeds on the new RTL. A
copy whose link reset does not wait for the far side's fails the 10 runs
of ``crossing_reset_tb``, each seed on another pair, and passes the 10 of
``host_reset_discard_tb`` (listed in the verification notes).

Layout
======

At 8 threads with the ECO database's settings: 66,098 cells after synthesis
(13,391 registers), 1,488 more than r28 for five more flops, from synthesis
alone, since the rest of the RTL is unchanged. The global route ended one
track over the derated capacity on one edge where the router reported free
tracks, and the detailed route closed with 0 violations. The layout's own
timer read -0.680 ns of hold at the slow corner on a display output, the
forwarded-clock reading of run r15; sign-off reads +0.062 ns there.

Sign-off
========

The ECO configuration now has its ``[frozen]`` table again, against the
frozen database of release 1.0. ``make signoff-eco`` of commit ae6d2e5::

    PASS  bench        19 of 19 items passed, 57 s
    OPEN  electrical   13 of 19 items passed, 213 s
    PASS  slack        39 of 39 items passed, 227 s
    PASS  crossings    8 of 8 items passed, 254 s
    OPEN  frozen       4 of 5 items passed, 495 s
            fail placement: 77186 changes: _051760_ (removed), _051761_ (removed), ... [open: ...]
    PASS  gatesim      24 of 24 items passed, 604 s
    FAIL  mutants      2 of 3 items passed, 935 s
            fail pending/all: nothing fails under the pending row hamlet_fbdec_eco:mutants:all: remove the row
    PASS  drc          3 of 3 items passed, 2104 s
    PASS  lvs          26 of 26 items passed, 3018 s
    SIGNOFF FAIL hamlet_fbdec_eco (not signed off): 27 passed; failed: mutants; open: frozen, electrical; ...

The mutant draw of this RTL catches 26 of 30 (86.7%) and 17 of 20 in
control logic, so the row that listed the miss of r28 had to go. Its four
survivors in the whole draw are those of release 1.0. With the row gone
(commit 1b7566a), a second run of the command on the same database gave::

    PASS  mutants      2 of 2 items passed, 783 s
    OPEN  frozen       4 of 5 items passed, 378 s
    PASS  lvs          26 of 26 items passed, 2454 s
    SIGNOFF OPEN hamlet_fbdec_eco (not signed off): 28 passed; open: frozen, electrical; ...

with every figure as in the first run but the bench's simulation time.

``make check-eco`` in the same target::

    Instances in the start layout, filler cells aside: 77619
    added: 14699, removed: 11333, moved: 29363, resized: 36499, reconnected: 77
    changed: 91971, 118.490% against the limit of 1.0%
    FAIL: cells of the start layout were moved or removed

Ports, pins, pin order and outline equal those of the frozen database. The
placement item and the instance count stand in signoff/pending, since the
repairs change the crossing resets of every domain and the database is laid
out afresh.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ECO database (r28)
     - ECO database (r31)
   * - setup, slow / typical / fast (ns)
     - +0.395 / +1.446 / +0.126
     - +0.343 / +1.502 / +0.157
   * - hold, slow / typical / fast (ns)
     - +0.251 / +0.236 / +0.081
     - +0.062 / +0.218 / +0.101
   * - shift setup / hold (ns)
     - +8.166 / +0.083
     - +8.693 / +0.111
   * - static IR drop
     - 1.11% (13.4 mV)
     - 1.08% (13.0 mV)
   * - power (workload)
     - 107.4 mW
     - 105.8 mW
   * - clock slew
     - 119.7 ps
     - 131.3 ps
   * - cells, synthesis / placed
     - 64,610 / 77,604
     - 66,098 / 80,617
   * - utilization (routed)
     - 52.5%
     - 52.8%
   * - coverage, lines / branches
     - 99.45% / 98.98%
     - 99.45% / 98.98%
   * - mutants, all / control
     - 25 of 30 / 17 of 20
     - 26 of 30 / 17 of 20
   * - bench workload
     - 12,317 cycles, 9.561 a lane
     - 12,317 cycles, 9.561 a lane

The project's own checks on this database passed: floorplan (53.2% at
placement, Metal5 straps over the rows, chains of 3,316 to 3,319 flops),
four-state on the RTL (72,280 checks) and on the routed netlist, scan shift
of the four chains, clock report, the views' readback (every arc within
0.2 ns), the SDC period (8.695 ns), the equivalence jobs, the parser test at
60 seeds and the six repair runs. ``make check-release`` in the same target
rebuilt the frozen design from this tree and the released ECO at commit
651a0fa, and all four checksums of run r20 held (``layout_checksums: PASS 4
of 4``).

Not run here: the extra rule sets of the kit's deck, and the bench's reset
runs at seeds other than 1.
