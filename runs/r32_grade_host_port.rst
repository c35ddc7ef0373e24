===========================================================
r32: 130 MHz grade with the host port mend, whole sign-off
===========================================================

The grade takes the ECO database's RTL of run r31, with the core soft reset
through the host port (``repair/core_reset_host_port.patch``). It was
synthesized and laid out again from synthesis with its clock schedule and
the Metal5 core straps (``flow/hamlet_fbdec_130.tcl``), at 8 threads, beside
the ECO database's layout.

Layout
======

66,066 cells after synthesis (13,391 registers), 1,080 more than r29 for
five more flops, as for the ECO database. The global route ended with no
overflow and the detailed route with 0 violations. The layout's own timer
read -0.519 ns of hold at the slow corner on a display output, the
forwarded-clock reading of run r15; sign-off reads +0.229 ns there.

Sign-off
========

``make signoff-130`` of commit 1b7566a, with the mutants row of r29 gone
from signoff/pending::

    PASS  bench        19 of 19 items passed, 42 s
    OPEN  electrical   13 of 19 items passed, 235 s
            fail capacitance/func/slow_1p08V_125C: 16 pins over; worst u_pad_sdram_dq_0.u_cell/pad 1.039e+04 fF ...
    PASS  mutants      2 of 2 items passed, 950 s
    PASS  drc          3 of 3 items passed, 1863 s
    PASS  lvs          26 of 26 items passed, 2670 s
    SIGNOFF OPEN hamlet_fbdec_130 (not signed off): 28 passed; open: electrical; ...

The mutant draw is the ECO database's of r31, 26 of 30 with the four
survivors of release 1.0's draw, so the grade's only open item is the
sdram_dq pad load.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r29
     - r32
   * - setup, slow / typical / fast (ns)
     - +0.433 / +1.481 / +0.148
     - +0.533 / +1.461 / +0.135
   * - worst setup path, slow
     - lane 0 table RAM read into its output register
     - lane 2 tile RAM read into its capture flop
   * - hold, slow / typical / fast (ns)
     - +0.198 / +0.160 / +0.091
     - +0.229 / +0.164 / +0.076
   * - shift setup / hold (ns)
     - +8.524 / +0.032
     - +8.821 / +0.099
   * - clock slew
     - 123.1 ps
     - 134.6 ps
   * - static IR drop
     - 1.16% (13.9 mV)
     - 1.15% (13.8 mV)
   * - power (workload)
     - 112.0 mW
     - 112.2 mW
   * - cells, synthesis / placed
     - 64,986 / 77,765
     - 66,066 / 78,815
   * - utilization (routed)
     - 52.4%
     - 52.5%
   * - coverage, lines / branches
     - 99.45% / 98.98%
     - 99.45% / 98.98%
   * - mutants, all / control
     - 25 of 30 / 17 of 20
     - 26 of 30 / 17 of 20
   * - bench workload
     - 12,305 cycles, 10.82 a lane
     - 12,305 cycles, 10.82 a lane

The project's own checks on the grade all passed: floorplan (53.1% at
placement, 129 Metal5 straps over the rows, chains of 3,316 to 3,319
flops), four-state on the RTL and on the routed netlist (72,280 checks
each), scan shift of the four chains, clock report, the views' readback
(every arc within 0.2 ns), the SDC period (7.692 ns), the 15 equivalence
jobs and the parser test at 60 seeds.

The smallest margin is now the output hold of ``sdram_dq[0]`` at the fast
corner, +0.076 ns. Not run here: the extra rule sets of the kit's deck, and
the stall check (``make check-stall``) on this RTL.
