=====================================================
r13: the sdram_dq pad load against the kit's I/O pads
=====================================================

The 16 ``sdram_dq`` pins are sg13g2_IOPadInOut30mA pads (hamlet-fbdec
interface, section Ports). The board constraints put the specification's
10 pF board load on every output and inout port, and the sign-off limits give
every port the same 10 pF. The port is the pad's outside pin, so that pin
carries the board load plus its own pin capacitance and no wire.

The sign-off electrical check reads every pad's outside pin
(``u_pad_*.u_cell/pad``) as a pin that faces the board, since the sign-off
configuration lists them. It holds the load on such a pin to the load range
of its delay tables instead of Liberty's max_capacitance, and does not judge
its slew. The timer's own max capacitance reports list 54 pins at every
corner in r11 against max_capacitance: the 16 ``sdram_dq`` pads and the 38
sg13g2_IOPadOut30mA output pads. The output pads carry exactly 10.000 pF, and
their tables reach 30 pF, so the check passes them. The ``sdram_dq`` loads
of r11 are the board load plus the upper end of the pad pin's rise and fall
capacitance ranges, which the timer takes for a max check, and they lie past
the 10 pF end of the tables at every corner.

.. list-table::
   :header-rows: 1

   * - corner
     - sdram_dq pin load (pF)
     - own pin capacitance, upper end (pF)
     - end of delay tables (pF)
     - Liberty max_capacitance (pF)
     - electrical check
   * - slow, 1.08 V, 125 C
     - 10.388
     - 0.388
     - 10
     - 0.669
     - fail
   * - typical, 1.2 V, 25 C
     - 10.374
     - 0.374
     - 10
     - 4.835
     - fail
   * - fast, 1.32 V, -40 C
     - 10.363
     - 0.363
     - 10
     - 9.999
     - fail

We read every cell of the kit's I/O Liberty that has a pad pin able to
drive, in the three corner files that sign-off reads (slow 1.08 V, typical
1.2 V, fast 1.32 V). Each figure of own capacitance is the pin's nominal
value, with the upper end of its rise and fall ranges in parentheses. The
load range of the delay and transition tables is the same for every arc of a
pin and at every corner. The last column is the load the timer would see at
the slow corner with the 10 pF board load.

.. list-table::
   :header-rows: 1

   * - cell
     - pad pin
     - own capacitance, slow / typical / fast (pF)
     - table load range (pF)
     - max_capacitance, slow / typical / fast (pF)
     - at a 10 pF board load
   * - sg13g2_IOPadInOut4mA
     - inout
     - 0.190 (0.213) / 0.189 (0.209) / 0.187 (0.206)
     - 1 to 10
     - 0.600 / 1.076 / 1.651
     - 10.21 pF, past the tables
   * - sg13g2_IOPadInOut16mA
     - inout
     - 0.272 (0.292) / 0.265 (0.284) / 0.260 (0.278)
     - 1 to 10
     - 2.191 / 4.200 / 6.473
     - 10.29 pF, past the tables
   * - sg13g2_IOPadInOut30mA (in use)
     - inout
     - 0.366 (0.388) / 0.354 (0.374) / 0.345 (0.363)
     - 1 to 10
     - 0.669 / 4.835 / 9.999
     - 10.39 pF, past the tables (r11)
   * - sg13g2_IOPadTriOut4mA
     - three-state output
     - 0.166 (0.171) / 0.163 (0.167) / 0.160 (0.164)
     - 1 to 10
     - 0.661 / 1.112 / 1.689
     - 10.17 pF, past the tables, and no input
   * - sg13g2_IOPadTriOut16mA
     - three-state output
     - 0.249 (0.251) / 0.241 (0.243) / 0.235 (0.237)
     - 1 to 10
     - 2.215 / 4.214 / 6.496
     - 10.25 pF, past the tables, and no input
   * - sg13g2_IOPadTriOut30mA
     - three-state output
     - 0.345 (0.347) / 0.332 (0.332) / 0.321 (0.321)
     - 1 to 10
     - 0.699 / 4.863 / 10.076
     - 10.35 pF, past the tables, and no input
   * - sg13g2_IOPadOut4mA
     - output
     - none given
     - 1 to 10
     - 0.661 / 1.111 / 1.690
     - 10.00 pF, at the tables' end, but cannot release or read the bus
   * - sg13g2_IOPadOut16mA
     - output
     - none given
     - 1 to 15
     - 2.095 / 4.213 / 6.496
     - within the tables, but cannot release or read the bus
   * - sg13g2_IOPadOut30mA
     - output
     - none given
     - 2 to 30
     - 2.628 / 4.532 / 9.694
     - within the tables (the other 38 outputs), but cannot release or read
       the bus

Every cell that can both drive and release ``sdram_dq`` is characterized only
to 10 pF and adds 0.16 to 0.37 pF of nominal pin capacitance (0.16 to 0.39 pF
at the upper end of its ranges), so none of them can stay inside its tables at
the specified board load. The bidirectional cells add 0.19 to 0.37 pF
nominal. The three-state outputs fail the same way, and they have no input,
so a read path would also need a second pad on each bit, 16 signal pads more
than the ring of 84 holds (hamlet-fbdec specification, section Pads and board
timing). The plain outputs are the only cells whose tables cover 10 pF, and
they can neither release the bus nor read it.

The rest of the library was ruled out by function. sg13g2_IOPadIn only
receives, and sg13g2_IOPadAnalog has no pin on the core side. The corner
files for core supplies of 1.35, 1.5 and 1.65 V have the same table ranges
and pin capacitances within 0.002 pF, and differ only in max_capacitance. The
kit's dummy I/O library is an abstract view with constant tables and no pin
capacitance, and no corner of sign-off reads it. The kit has no other I/O
library.

Extending the last step of the sg13g2_IOPadInOut30mA tables, from 7 to
10 pF, over the 0.388 pF past their end adds about 0.04 ns to the pad's
delay from ``c2p`` at the slow corner (0.091 to 0.109 ns/pF) and about
0.02 ns at the fast one. The integration notes (hamlet-fbdec integration,
section Board) already give these delays as an extrapolation.

The report lines of r11, frozen design::

    OPEN  electrical   13 of 19 items passed
      fail capacitance/func/slow_1p08V_125C: 16 pins over; worst u_pad_sdram_dq_0.u_cell/pad 1.039e+04 fF (at most 1e+04)

The typical and fast items read 1.037e+04 and 1.036e+04 fF, in both modes.
The check's note in the same report::

    72 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged

The timer's max capacitance report at the slow corner, one ``sdram_dq`` pad
and one output pad (limit, load and slack in fF)::

    u_pad_sdram_dq_0.u_cell/pad           668.661987 10388.069336 -9719.407227 (VIOLATED)
    u_pad_disp_clk.u_cell/pad            2627.679932 10000.000000 -7372.319824 (VIOLATED)

The ECO database (r12) has the same six failing items with the same figures.

The item cannot pass with the kit's pads at the specified board load. Its row
stays on the sign-off pending list for both databases, with the figure of
10.39 pF and this cause. The board load stays 10 pF, as the specification
gives it. The sign-off command is not at fault. It compares the load with the
tables' range, as its help describes for pad pins that face the board, and
that comparison is looser than Liberty's max_capacitance, which every driving
pad of the design exceeds at every corner.

Neither sign-off nor the timer was run again for this record. The figures
were read from all seven of the kit's I/O Liberty files and from the reports
of r11 and r12. We did not check the extrapolated pad delays against the
kit's SPICE models, and we did not read the pads' LEF or GDS views.
