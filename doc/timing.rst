======
Timing
======

hamlet-fbdec runs on five clocks, each from its own pad and asynchronous to the
others. Two more clocks leave the chip: ``sdram_clk`` is the ``clk_sdram`` pad
clock taken ahead of its tree, and ``disp_clk`` is the pixel clock through a
fixed delay line. The constraints are written per mode, ``constraints/func.sdc``
and ``constraints/shift.sdc``, and both read ``constraints/board.tcl`` for the
drivers, loads and derates. Each mode bounds ``rst_n`` itself (section
Exceptions). Every port is timed at its pin,
against the clock edge at the clock's own pin, since every port has a pad.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Mode
     - Period (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
   * - ``clk_core``
     - port ``clk_core``
     - func
     - 8.695 (``core_period``)
     - 0.261
     - 0.050
   * - ``clk_sdram``
     - port ``clk_sdram``
     - func
     - 10.000
     - 0.300
     - 0.050
   * - ``sdram_clk``
     - port ``sdram_clk``, generated from ``clk_sdram``
     - func
     - 10.000
     - 0.300
     - 0.050
   * - ``clk_pixel``
     - port ``clk_pixel``
     - func
     - 22.222
     - 0.667
     - 0.050
   * - ``disp_clk``
     - port ``disp_clk``, generated from ``clk_pixel``
     - func
     - 22.222
     - 0.667
     - 0.050
   * - ``clk_host``
     - port ``clk_host``
     - func
     - 20.833
     - 0.625
     - 0.050
   * - ``clk_ring``
     - port ``clk_ring``
     - func
     - 100.000
     - 3.000
     - 0.050
   * - ``clk_scan``
     - port ``clk_core``
     - shift
     - 50.000
     - 1.500
     - 0.050

The setup uncertainty is 3% of each period. Cells and nets are derated by 5%
early and late in both modes.

The core period is written once, as the variable ``core_period`` at the head
of ``func.sdc``. It takes the environment variable ``CORE_PERIOD`` where one
is set and 8.695 otherwise. The ``clk_core`` clock, its setup uncertainty (3%
of the period, rounded to the picosecond: 0.261 ns at 8.695 ns), the bounds
of the crossings with ``clk_core`` and the ``rst_n`` assertion bound all
follow from it. The 115 MHz chip takes 8.695 ns, which its sign-off
configurations also give. The 130 MHz grade ``hamlet_fbdec_130`` gives
7.692 ns to its flow and its sign-off, and so gets 0.231 ns of uncertainty.
The hand-off SDC of the views writes the figure of the level it was built
for in place of the rule that sets ``core_period``, so that it stands alone,
and ``scripts/check_sdc_period.tcl`` evaluates its ``func`` SDC: the clock,
the uncertainty, every crossing bound with ``clk_core`` and the ``rst_n``
bound must follow that period, and the text must hold no other level's core
period. ``make check-views`` runs it. ``shift.sdc`` and ``board.tcl`` hold no
core period.

Both forwarded clocks are generated clocks on their output ports that follow
combinational paths only, so a register on the way could never become a second
source with an early latency.

Once the clock tree is built (``clock_tree_built`` set), every clock is
propagated. Before that the forwarded clocks would be ideal and would leave out
the pads and the delay line, so ``func.sdc`` gives them a source latency that
stands in until the tree exists: 4.7 ns for ``sdram_clk`` (clock pad and
output pad into 10 pF at the slow corner, from the specification) and 12.0 ns
for ``disp_clk`` (clock pad, delay line, DDR mux and output pad). A flow that
reads the file again after the tree drops both, and sign-off never sees them.

Modes
=====

In ``func``, ``test_mode`` and ``scan_en`` are held at 0 by case analysis, so
every clock mux passes its functional clock. In ``shift`` both are held at 1,
so every domain runs on ``clk_core`` and every scan flop reads its scan input.
Only ``clk_scan`` is defined in ``shift``. The functional clock pins are then
plain inputs, and they take the tester budget like every other pin.

Board
=====

Every input is driven by sg13g2_buf_8 and every output loads 10 pF, with one
exception. ``sdram_dq`` is given a 1.0 ns transition at the pin instead of a
driving cell, because the SDRAM's 6.0 ns access time already holds its drive
into the board load. On the first synthesized netlist at the slow corner, a
buf_8 driving the 10 pF of the port took 5.09 ns and left a 6.5 ns edge, after
which the input pad's falling delay was 5.44 ns instead of 1.27 ns. That load
would be counted twice, and the read path would lose about 9 ns.

Port budgets
============

All budgets count from the clock edge at the pin. The SDRAM and display budgets
count from the forwarded clock at its own output pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Min (ns)
     - Max (ns)
   * - ``host_data[7:0]``, ``host_valid``
     - in
     - ``clk_host``
     - 2.0
     - 16.833
   * - ``host_ready``
     - out
     - ``clk_host``
     - 0.0
     - 8.833
   * - ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``, ``sdram_ba``,
       ``sdram_a``, ``sdram_dqm``, ``sdram_dq``
     - out
     - ``sdram_clk``
     - -0.8
     - 1.5
   * - ``sdram_dq[15:0]``
     - in
     - ``sdram_clk``
     - 2.5
     - 6.0
   * - ``disp_data[11:0]``, ``disp_de``, ``disp_hsync``, ``disp_vsync``
     - out
     - ``disp_clk``, both edges
     - -1.5
     - 1.5
   * - ``ring_in``
     - in
     - ``clk_ring``
     - 5.0
     - 80.0
   * - ``ring_out``
     - out
     - ``clk_ring``
     - 0.0
     - 60.0
   * - every input but ``clk_core``, ``rst_n`` and ``test_mode``, in ``shift``
     - in
     - ``clk_scan``
     - 0.0
     - 15.0
   * - every output but the forwarded clocks, in ``shift``
     - out
     - ``clk_scan``
     - 0.0
     - 15.0
   * - ``disp_clk`` and ``sdram_clk``, in ``shift``
     - out
     - ``clk_scan``
     - 0.0
     - 0.0

The ring has no board figure. We let ``ring_in`` change between 5 and 80 ns
after the rising edge of ``clk_ring`` and require ``ring_out`` to settle
within 40 ns of that edge (an output delay of 60 ns), so a node that meets its
own output budget leaves the next one 20 ns of setup at 10 MHz. The same entry
has to stand in the sign-off configuration as a port budget.

In ``shift`` the scan inputs are ``host_data[3:0]`` and the scan outputs
``disp_data[3:0]``. The other pins take the same 0 to 15 ns tester budget
against ``clk_scan``, because they still carry paths in the shift netlist before
the chains are stitched, and those paths must not be left unconstrained. The
tester does not strobe the forwarded clocks in shift, so they only have to
settle within the scan period. ``disp_clk`` leaves half a period after the
falling edge of ``clk_scan`` through the display delay line, about 11 ns with
its pad at the slow corner, and would miss the tester budget by 7 ns.

Exceptions
==========

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - both
     - board straps in ``func``, held high by the tester in ``shift``
   * - ``set_max_delay $core_period -ignore_clock_latency`` (8.695 ns in
       the 115 MHz chip) and ``set_false_path -hold`` from ``rst_n``, in the
       RESET section of ``func.sdc``
     - func
     - asynchronous assertion into the reset and soft reset synchronizers,
       and in test mode into every domain reset. Release is timed by the
       synchronizers, so only the assertion is bounded, to one core period.
   * - ``set_max_delay -ignore_clock_latency`` of the shorter period
       (``core_period`` for ``clk_core``) and ``set_false_path -hold``
       between each ordered pair of the five functional clocks
     - func
     - the clocks are asynchronous, and every crossing passes a synchronizer,
       a Gray-coded pointer or a word held while its flag crosses. The bound
       keeps Gray pointer bits and held words within one cycle of either
       side.
   * - ``set_multicycle_path 0 -setup`` from ``clk_pixel`` rise to
       ``disp_clk`` rise, and fall to fall
     - func
     - the panel samples each half pixel at the ``disp_clk`` edge that
       follows the ``clk_pixel`` edge that launched it. Hold then falls on
       the edge before, and the half-period checks between opposite edges
       keep their defaults.
   * - ``set_max_delay 50`` and ``set_false_path -hold`` to every scan data
       input (``SCD``)
     - func
     - ``scan_en`` is held at 0, so no scan flop passes its scan data input,
       but the timer still checks it. The chain links are bounded by the scan
       period and timed for real in ``shift``.
   * - ``set_max_delay 50`` and ``set_false_path -hold`` to every functional
       data input (``D``) of a scan flop
     - shift
     - ``scan_en`` is held at 1, so no scan flop passes its data input. The
       paths carry nothing in shift and keep the scan period as their bound.
   * - ``set_max_delay 50 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_n``
     - shift
     - in test mode ``rst_n`` reaches every flop's reset directly, and the
       tester holds it inactive while it shifts, so its assertion has the
       scan period, not the core period that bounds it in ``func``. Release
       is timed by the synchronizers.
   * - ``set_false_path`` from a display high-half register to the falling
       ``disp_clk`` edge, and from a low-half register to the rising edge
     - func
     - the mux passes a high-half register only while ``clk_pixel`` is high,
       so its value is sampled only at the rising ``disp_clk`` edge, and the
       mirror image for the low half. The register is loaded at the edge that
       turns its mux input away.

The layout reads the sign-off constraints and no file of its own. Until the
display output stage changed after run r12, ``disp_clk`` passed a register
(``clock_on_reg``) that held it low in a pixel reset, and the layout's timer
inferred a clock gating check there that the sign-off timer did not, so a
false path for it stood in a layout-only file. The register served no
function, since the outputs are blanked by their own resets, and went with
that file (specification, section RTL freeze).

The SDRAM read capture registers in ``u_sdram_phy`` are clocked from a late
leaf of the ``clk_sdram`` tree. This is not an SDC exception, and the sign-off
configuration lists those registers as a timing offset.

The display multicycle paths and false paths are between ``clk_pixel`` and
the clock generated from it, so they need a check of their own. The
testbench's panel receiver samples ``disp_data`` at both edges of ``disp_clk``
and compares every pixel of every checked line with the reference model (runs
workload, raster and reset_pixel). That run is zero-delay, so it shows that
each half reaches the port in the half of ``clk_pixel`` that the constraints
assume, not the delays. The relaxation of the scan data inputs in ``func``
rests on the case analysis of ``scan_en``: the scan flop's setup arc from
``SCD`` is conditional on ``SCE`` in the library, and ``SCE`` is ``scan_en``
through its pad and buffer tree.

SDRAM read capture
==================

Read data are due at the edge three cycles after READ and captured by
``clk_sdram`` one edge later. The pad delays below come from static timing of
the first synthesized netlist with ideal clocks, at the slow corner with the
5% late derate (the run is described under Results).

.. list-table::
   :header-rows: 1

   * - Step
     - Slow (ns)
   * - clock pad, then ``sdram_clk`` output pad into 10 pF (plan figure 0.4,
       output pad measured 4.42 rising)
     - 4.8
   * - SDRAM access time after its clock edge
     - 6.0
   * - ``sdram_dq`` input pad, falling bit with a 1.0 ns edge
     - 1.27
   * - arrival at the capture flops after the ``clk_sdram`` pad edge
     - 12.1
   * - next capture edge, less 0.3 ns of uncertainty and 0.1 ns of setup
     - 9.6

The capture flops therefore need at least about 2.5 ns more clock latency than
the mean of the ``clk_sdram`` tree, which is the planned late leaf. A leaf of
exactly 2.5 ns leaves nothing, so it should be built for 2.8 ns or more. At the fast corner the input pad takes 0.04 ns on a rising bit and the
output pad 1.94 ns, so the data change 2.5 ns after the next edge arrives about
4.7 ns after the pad edge, against a capture leaf near 1.2 ns. Hold keeps about
3 ns.

Display delay line
==================

Data, strobes and ``disp_clk`` leave through the same mux cell and the same pad
type. The data muxes switch on ``clk_pixel``, and each register changes only
while its mux input is not selected, so a data port changes with the select
alone. The clock mux switches on ``clk_pixel`` after the chain, so each panel
edge falls one chain delay after the data change. Setup is checked from the
``clk_pixel`` port through the mux selects to the ``disp_clk`` edge of the
same name, and hold to the edge before it. The port checks replace the minimum and
maximum delay bounds on the chain that earlier runs carried.

In r08 to r12 the chain had 13 sg13g2_dlygate4sd3_1 cells, and the falling
``disp_clk`` edge missed setup at the fast corner by 0.12 to 0.16 ns. Two
things made that edge short. The output pad's falling edge is about 0.9 ns
faster than its rising edge at the fast corner, and the ``clk_pixel`` input
pad's falling edge about 0.6 ns slower than its rising edge at the slow
corner, so the falling edge loses setup at one corner and hold at the other.
And the placer left the data muxes up to 900 um from their pads, so the data
bits came later than the strobes. Every output's two mux cells now stand
beside its pad, and the chain is 12 long cells, one medium and one short
(specification, section Display delay chain). Sign-off of run r15 (trial E)
reads +0.172 ns of setup at the fast corner and +0.187 ns of hold at the slow
corner for the falling edge, and more than 0.5 ns on both sides for the
rising edge.

The layout's own session, with both corners loaded, reads the display hold
at the slow corner about 0.7 ns worse than sign-off, because the forwarded
clock's latency then mixes the corners. The flow does not use its display
figures, and the display cells are dont_touch, so its repair leaves them.

Results
=======

Release 1.0 (commit 651a0fa) went through the whole sign-off in runs r17
(frozen design), r18 (ECO), r19 (both) and r20 (both, from the release commit
itself), which left it OPEN on the ``sdram_dq`` pad load alone (run r13). The
four runs built the same databases and gave the same figures, with
``clk_core`` at 8.695 ns (runs/signoff.csv). Every timing check of sign-off
passed in both modes at all three corners:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, r17 to r20)
     - Frozen design
     - ECO
   * - cells after synthesis
     - 64,710
     - 64,654
   * - cells placed
     - 77,251
     - 77,415
   * - func setup, slow / typical / fast (ns)
     - +0.597 / +1.511 / +0.172
     - +0.597 / +1.511 / +0.172
   * - func hold, slow / typical / fast (ns)
     - +0.187 / +0.218 / +0.056
     - +0.187 / +0.218 / +0.056
   * - shift setup, slow (ns); shift hold, fast (ns)
     - +7.904; +0.082
     - +7.904; +0.082
   * - timing exceptions
     - 17, all matching, no layout-only constraints
     - 17, all matching

The worst setup at the fast corner is on the display outputs, at the falling
``disp_clk`` edge (section Display delay line), and the worst hold at the
fast corner on ``sdram_dq`` (runs/runs.rst).

First synthesis (run r01, LANES = 4)
------------------------------------

The figures below, and the pad delays of section SDRAM read capture, come
from the first full-chip synthesis, run r01, made at LANES = 4 before the
lane count became three. It ran at the real clocks (slow-corner Liberty,
constraints of ``func``, RTL as of 04:51 UTC on the day of the run), followed
by static timing of its netlist with ideal clocks and no wire parasitics at
the slow and fast corners. The netlist had 74,748 cells, 15,025 of them
registers. A second build that kept the units apart, only to count them, gave
75,740 cells:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``u_lane[k]`` (decode_lane, each of 4)
     - 12,365
     - 2,336
   * - ``u_bridge`` (sdram_bridge)
     - 7,183
     - 1,679
   * - ``u_arbiter`` (sdram_arbiter)
     - 6,872
     - 1,450
   * - ``u_parser`` (stream_parser)
     - 5,668
     - 997
   * - ``u_scanout`` (scanout)
     - 1,751
     - 378
   * - ``u_ring`` (reg_ring)
     - 1,646
     - 462
   * - ``u_combiner`` (write_combiner)
     - 1,539
     - 268
   * - ``u_sdram_ctrl``
     - 902
     - 241
   * - ``u_host_if``
     - 422
     - 116
   * - ``u_sdram_phy``
     - 95
     - 83
   * - ``u_clocks`` (clocks_resets)
     - 45
     - 18
   * - top: pads and scan output muxes
     - 157
     - 0

The worst setup slack of each clock by the synthesis timing of r01 (ideal clocks, wires by fan-out):

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst setup slack (ns)
     - Endpoint
   * - ``clk_core``
     - +0.14
     - ``u_lane[2]`` tile port ring count, from the pool's allocation head
   * - ``clk_sdram``
     - -0.60
     - ``u_arbiter`` command row, from a queue head
   * - ``clk_pixel``
     - +7.30
     - ``rst_n`` into the pixel reset synchronizer
   * - ``clk_host``
     - +2.30
     - ``host_data`` input registers
   * - ``clk_ring``
     - +6.26
     - ring crossing reset synchronizer, from the core reset
   * - ``sdram_clk``
     - +2.20
     - ``sdram_dq`` outputs
   * - ``disp_clk``
     - +3.19
     - ``disp_data`` outputs

The synthesis estimate of the layout put the worst path 0.40 ns over the core period, on ``rst_n`` through
the test-mode reset muxes to every reset pin. The core period then bounded ``rst_n`` in both modes; ``shift``
has bounded it by the 50 ns scan period since run r07. The read capture paths from ``sdram_dq`` were not timed
in synthesis, because the late leaf exists only after layout. In the static timing of the netlist the reset,
crossing and clock paths were dominated by nets that synthesis leaves unbuffered for the layout, so their
slacks there said nothing.
