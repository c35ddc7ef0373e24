====
Runs
====

One row for each run that decided something. Slacks are at the slow corner
(1.08 V, 125 C) with 5% derates; before the clock tree the clocks are ideal.
WNS and TNS are of the functional mode over all clocks unless a column says
otherwise. Area is the standard cell area without macros and pads.

.. list-table::
   :header-rows: 1

   * - run
     - commit of the inputs
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (mm2)
   * - r01 first synthesis, LANES = 4
     - 9d34ef4 RTL (package at 4)
     - synthesis
     - -0.60 (clk_sdram)
     - -1.38
     - not timed
     - n/a
     - n/a
     - 74,748
     - 1.27
   * - r02 first placement, LANES = 4
     - netlist of r01
     - global placement
     - -9.84 (scan links)
     - -82.41
     - not timed
     - 0.0985
     - not run
     - 74,748 + 763 buffers
     - 1.53
   * - r03 placement, LANES = 3
     - 479e98e
     - global placement
     - -2.67 (read capture), clk_core +1.26
     - -42.69
     - not timed
     - 0.0991
     - not run
     - 65,865 + repair
     - 1.35
   * - r04 clock tree
     - c6fc785 RTL, flow of r05
     - clock tree
     - 0.24 (disp_clk); fast disp_clk -1.50
     - 0 slow, -7.47 fast
     - 0.100
     - n/a
     - not run
     - 77,727
     - 1.41
   * - r05 global route
     - c6fc785 RTL, flow of r05
     - global route
     - 0.07 (disp_clk) after repair; fast disp_clk -1.45
     - not taken
     - 0.102
     - 621 before, 0 after
     - not run
     - 77,727 + repair
     - 1.41
   * - r06 detailed route
     - as r05
     - finish and GDS
     - 0.34 (clk_core); fast disp_clk -1.37
     - 0 slow, -7.39 fast
     - 0.092 (fast clk_core)
     - 0
     - 0 router markers
     - 78,089
     - 1.41
   * - r07 first whole sign-off run
     - layout of 898ac5f
     - sign-off
     - -1.15 (fast display outputs); shift hold -6.10
     - see record
     - -6.10 in shift, func met
     - 0
     - not finished
     - 78,089
     - 1.41
   * - r08 whole sign-off from a clean build
     - e9893c6
     - sign-off
     - -0.16 (fast display outputs); func slow met (+0.89)
     - -0.56 fast, display outputs
     - -0.044 in shift, func met
     - 0
     - see record
     - 79,900 without fill
     - not taken
   * - r09 whole sign-off from a clean build
     - layout of e00ff2f, sign-off at 3e14e2a
     - sign-off
     - -0.21 (fast display outputs); func slow met (+0.27)
     - -0.63 fast, display outputs
     - shift met, func met (+0.088)
     - 0
     - 4 windows (M5Fil.h)
     - 79,900 without fill
     - 1.42

   * - r10 layout with the ECO's kept nets
     - 60bfe14
     - finish and GDS; slack, electrical and clocks checks only
     - -0.69 (clk_core, lane 2 table RAM address); met after the route fix trial
     - -2.21 slow before the fix
     - not taken; +0.061 after the fix trial
     - 0
     - 0 router markers
     - 79,720 without fill
     - not taken

   * - r11 whole sign-off from a clean build
     - 407ee14
     - sign-off
     - -0.12 (fast display outputs); func slow met (+0.405)
     - -0.37 fast, display outputs
     - shift met, func met (+0.061)
     - 0
     - clean (standard rule sets)
     - 80,449 without fill
     - 1.44

   * - r12 ECO, whole sign-off (second half of r11's make signoff)
     - 407ee14, on r11's routed database
     - sign-off
     - -0.12 (fast display outputs); func slow met (+0.032)
     - -0.37 fast, display outputs
     - shift met, func met (+0.061)
     - 0
     - clean (standard rule sets)
     - 80,593 without fill (144 added)
     - 1.44

   * - r13 sdram_dq pad load against the kit's pads
     - 7602eaa
     - a study of the kit's I/O Liberty, no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - r14 equivalence of the synthesized netlist, unit by unit
     - working tree after 7602eaa
     - synthesis and proof (15 jobs, 212 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 66,027 flat and the units build
     - n/a

   * - r15 display output stage and scan stitching, trials A to E
     - working tree after 429cef9; trial E at the commit that records it
     - finish; slack and electrical checks only
     - +0.172 fast display setup (trial E); func slow +0.597
     - 0 (trial E); -0.29 shift fast hold in trial B (20 scan links)
     - +0.187 slow display hold, +0.082 shift fast (trial E)
     - 0
     - not run
     - see record
     - not taken

   * - r16 ECO timing repair on r11's database
     - b2426c5
     - ECO and finish; slack, frozen, routing, antenna, electrical, placement
     - func slow +0.404
     - not taken
     - +0.061
     - 0
     - 0 router markers
     - 80,817 instances, 196 changed
     - not taken

   * - r17 release 1.0, whole sign-off of the frozen design
     - b7ae8b1 (layout inputs equal to those of the release commit)
     - sign-off
     - +0.172 (fast display outputs); func slow +0.597
     - 0
     - +0.056 (fast, sdram_dq); shift +0.082
     - 0
     - clean (standard rule sets)
     - 77,251 placed
     - 1.40

   * - r18 release 1.0, whole sign-off of the ECO
     - 174f58d, on r17's routed database
     - sign-off
     - +0.172 (fast display outputs); func slow +0.597
     - 0
     - +0.056 (fast, sdram_dq); shift +0.082
     - 0
     - clean (standard rule sets)
     - 77,415 placed (232 changed)
     - 1.40

   * - r19 release 1.0, one whole ``make signoff`` of both databases
     - 8494deb (flow inputs equal to those of commit 651a0fa, release 1.0)
     - sign-off, frozen and ECO (both OPEN, pad load only)
     - +0.172 (fast display outputs); func slow +0.597
     - 0
     - +0.056 (fast, sdram_dq); shift +0.082
     - 0
     - clean, extra rule sets included
     - 77,251 placed; ECO 77,415 (232 changed)
     - 1.40

   * - r20 release 1.0, ``make signoff`` of the release commit itself
     - 651a0fa (release 1.0)
     - sign-off, frozen and ECO (both OPEN, pad load only)
     - +0.172 (fast display outputs); func slow +0.597
     - 0
     - +0.056 (fast, sdram_dq); shift +0.082
     - 0
     - clean (standard rule sets; extra rule sets on r17's equal GDS)
     - 77,251 placed; ECO 77,415 (232 changed)
     - 1.40

   * - r21 testbench at 8.695 and 7.692 ns, stall check
     - afa7945 (bench), patched copy for 7.692 ns
     - bench, 11 of 12 at 7.692 ns (reset_host), 12 of 12 at 8.695 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - r22 release 1.0 rebuilt with one core period variable
     - e170699, 84153b0 and 50bda57, clean clones
     - GDS, frozen and ECO, equal to r20 by checksum
     - as r20 (same DEF)
     - as r20
     - as r20
     - as r20
     - as r20
     - 77,251 placed; ECO 77,415
     - 1.40

   * - r23 130 MHz grade, trial with the clock schedule
     - 44f8165
     - global route (detailed route and route fix as a probe)
     - +0.506 at the global route (clk_core, lane 2 length decode); +0.565
       routed; +0.153 after the route fix
     - 0 at the global route
     - +0.102 at the global route, shift +0.101
     - 0
     - 0 router markers
     - 64,727 after synthesis
     - not measured

   * - r24 130 MHz grade, shift scenes with wires, first whole sign-off
     - d635666
     - GDS and views; sign-off FAIL (clock slew, one pin at typical) beside
       the listed pad load and reset_host items
     - +0.561 sign-off (lane 1 table RAM read); code loop +0.854
     - 0
     - +0.051 (fast), shift +0.080
     - 0
     - 0
     - 64,707 after synthesis, 76,684 placed
     - 1.40

   * - r25 130 MHz grade, capture leaves along the RAM, whole sign-off
     - 4e759be (flow of 64432ba)
     - GDS and views; sign-off OPEN on the listed pad load and reset_host
       items, every other check passed
     - +0.526 sign-off (parser); code loop +0.591, tile RAM read +0.599
     - 0
     - +0.082 (fast), shift +0.083
     - 0
     - 0
     - 64,707 after synthesis, 76,833 placed
     - 1.40

   * - r26 130 MHz grade with the parser's host reset patch, whole sign-off
     - 8483218 (layout from the sources of 6491071, equal RTL)
     - GDS and views; sign-off OPEN on the listed pad load alone, every
       other check passed (bench, coverage, mutants and gate-level runs
       included)
     - +0.483 sign-off (lane 0 code loop); code loop into the table RAM
       address +1.05 in the layout timer
     - 0
     - +0.091 (fast), shift +0.052
     - 0
     - 0
     - 65,953 after synthesis, 78,610 placed
     - 1.41

   * - r27 130 MHz grade with the parser's second patch, whole sign-off
     - 8e6d7a4
     - GDS and views; sign-off OPEN on the listed pad load alone, every
       other check passed
     - +0.624 sign-off (lane 1 tile RAM read); fast +0.103 (display data
       output)
     - 0
     - +0.085 (fast), shift +0.067
     - 0
     - 0
     - 64,733 after synthesis, 77,540 placed
     - 1.41

   * - r28 repairs of the released RTL, the ECO database laid out afresh
     - 71699d3 (first run of e768539 stopped on the crossing check)
     - GDS and views; sign-off FAIL on mutants (25 of 30), then listed,
       and OPEN in a second run of the command; every other check passed
     - +0.126 (fast display data output); func slow +0.395 (lane 0 code
       loop into the table RAM address)
     - 0
     - +0.081 (fast, sdram_dq); shift +0.083
     - 4 tracks over the derated capacity, on edges with free tracks
     - 0
     - 64,610 after synthesis, 77,604 placed
     - 1.42

   * - r29 130 MHz grade with the repairs, whole sign-off
     - 71699d3
     - GDS and views; sign-off OPEN on the listed pad load and mutants bar,
       every other check passed
     - +0.148 (fast display data output); func slow +0.433 (lane 0 table
       RAM read)
     - 0
     - +0.091 (fast, line buffer address); shift +0.032
     - 2 tracks over the derated capacity, on edges with free tracks
     - 0
     - 64,986 after synthesis, 77,765 placed
     - 1.41

   * - r30 frozen database of release 1.0, narrowed crossing list
     - ba7b799 (the database of r20, rebuilt by checksum in r28)
     - sign-off OPEN on the listed crossings and pad load, every other
       check passed
     - +0.172 (fast display outputs); func slow +0.597
     - 0
     - +0.056 (fast, sdram_dq); shift +0.082
     - 0
     - 0
     - 64,710 after synthesis, 77,251 placed
     - 1.40

   * - r31 core soft reset through the host port, ECO database laid out
       again with its frozen table
     - ae6d2e5 (layout and first run), 1b7566a (second run of the command)
     - GDS and views; sign-off FAIL on a pending row that nothing failed
       under (mutants now 26 of 30), then OPEN in a second run of the command on the listed frozen placement and pad load; own instance count fails
       (listed)
     - +0.157 (fast display data output); func slow +0.343 (lane 2 code
       loop into the table RAM address)
     - 0
     - +0.062 (slow, display data output); shift +0.111
     - 1 track over the derated capacity, on an edge with free tracks
     - 0
     - 66,098 after synthesis, 80,617 placed
     - 1.43

   * - r32 130 MHz grade with the host port mend, whole sign-off
     - 1b7566a
     - GDS and views; sign-off OPEN on the listed pad load alone, every
       other check passed
     - +0.135 (fast display data output); func slow +0.533 (lane 2 tile
       RAM read)
     - 0
     - +0.076 (fast, sdram_dq output); shift +0.099
     - 0
     - 0
     - 66,066 after synthesis, 78,815 placed
     - 1.42

Records: r01_first_synthesis.rst, r02_first_placement.rst,
r03_placement_lanes3.rst, r04_clock_tree.rst, r05_global_route.rst,
r06_detailed_route.rst, r07_first_signoff.rst, r08_clean_signoff.rst,
r09_clean_signoff.rst, r10_route_fix.rst, r11_clean_signoff.rst, r12_eco_signoff.rst,
r13_sdram_dq_pad_load.rst, r14_equivalence_rtl.rst, r15_display_output_stage.rst, r16_eco_repair.rst,
r17_release_frozen.rst, r18_release_eco.rst, r19_release_signoff.rst,
r20_release_commit.rst, r21_bench_both_periods.rst, r22_release_rebuild.rst,
r23_grade_trial.rst, r24_grade_signoff.rst,
r25_grade_capture_leaves.rst, r26_grade_parser_fix.rst,
r27_grade_parser_last_byte.rst, r28_repairs_eco_layout.rst,
r29_grade_repairs.rst, r30_frozen_crossings.rst,
r31_core_reset_host_port.rst, r32_grade_host_port.rst.
