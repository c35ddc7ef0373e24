==================================================================
r14: the synthesized netlist proved against the RTL, unit by unit
==================================================================

The equivalence tool's own proof of the synthesized netlist against the RTL
had ended undecided on every netlist since the early project. It was run
again on the flat netlist of commit 7602eaa (65,888 cells, 13,317 registers)
with 4 threads and a budget of 1,200 s. It ended undecided after 1,060 s. Its
search for a relation between the registers of the two designs used up its
share of the budget without finding one, and 42,022 points were left open.
Only four register bits of the RTL had no partner, and synthesis had removed
all four as unused: bit 2 of the arbiter's command turn and bit 7 of three
offset registers in the stream parser. Synthesis writes no inner stages for
this design, because the sdram_dq pads drive inout ports, so this proof had
no guides, as none before it had.

We made three attempts at a decided proof. The commands are in the tools
notes (Tools, section Steps), which also keep the tool's log lines of this
run. Every figure below comes from run r14.

Attempt 1 kept the lanes' code loop apart in synthesis. Each of its three
variants proved against the RTL module in 1 to 2 s, and so did each whole
lane. The rest of the chip, with the three loops as boxes, still ended
undecided after 815 s of 900 s, open at the loops' color cache inputs and at
9,247 further points. The table RAM address logic is therefore not what holds
the flat proof. The search over the registers of the whole chip is.

Attempt 2 gave the tool the register correspondence by name. The tool refuses
to pair registers while an x of the RTL counts as a don't-care, which the
RTL's reads past the ends of arrays need. With x taken exactly and the
registers paired, it ended undecided after 24 s. The arbiter's command turn
bit 2 has no partner but is read by the RTL's logic, and 522 points differed
under the pairing, first the SDRAM DQM and command outputs, whose flops the
tool suspects of holding the complement of the RTL registers. The tool takes
cut points only in guide files, whose format is given in pages that are not
installed here, and synthesis writes none for this design, so no cut at the
table RAM address was given.

A longer budget for the single job was not tried. In both undecided runs of
that job (1,063 s before this run, 1,055 s in it) the relation search used
almost all of its share and found no relation, which shows no convergence.

Attempt 3 restructured the proof instead. A second synthesis of the same
script keeps apart the eleven units of the cell count build, each with the
ports of its RTL module, and the proof is split into 15 jobs:

- each of the 13 unit variants (three for the decode lanes) against its RTL
  module, starting from the unit's own reset;
- the top with the units as boxes against the RTL with the same boxes;
- the flat netlist against the build with the units apart, which shares its
  register names and is taken as the golden design.

All 15 jobs proved equivalence (exit 0). On the current RTL, with the
display output stage changed after commit 429cef9, the equivalence step took
212 s on 4 threads from an empty build folder, of which 52 s were the flat
synthesis and 121 s the second one. The longest jobs were the arbiter
(9.1 s) and the join (8.9 s). Each job has a budget of 120 s, and the step
stops at the first job that does not pass. It is now the recipe of the
equivalence target.

.. list-table::
   :header-rows: 1

   * - attempt
     - RTL
     - jobs
     - wall time
     - result
   * - single job, flat netlist
     - 7602eaa
     - 1
     - 1,060 s of 1,200 s
     - undecided
   * - 1, code loop apart
     - 7602eaa
     - 3 loops, 1 for the rest
     - 1 to 2 s each, 815 s of 900 s
     - loops proved, rest undecided
   * - 2, registers paired
     - 7602eaa
     - 1
     - 24 s
     - refused with x as a don't-care, undecided with x exact
   * - 3, units apart
     - 7602eaa
     - 15
     - 242 s with the second synthesis
     - proved
   * - 3, units apart
     - current
     - 15
     - 212 s with both syntheses
     - proved

Seen to fail: with one XOR gate in lane 0's table RAM address logic of the
flat netlist changed to XNOR, the join ended undecided (exit 2) within its
budget, naming the table RAM's address bits 5 and 6 as differing and the
changed gate as the suspect, and the step stopped after 136 s. The same kind
of change in lane 0 of the second build of commit 7602eaa was found not
equivalent (exit 1) in 4 s.

What stays unchecked:

- The unit proofs start from each unit's reset held for four ticks. That the
  chip gives every unit this start rests on the RTL (every unit reset is
  the chip reset or comes from a reset synchronizer that asserts with it),
  not on the tool.
- On a faulty flat netlist the join ends undecided rather than with a
  failing run, so the step fails but shows no trace.
- Glitches and clock domain crossings are not judged, as in every earlier
  proof.
- The step is not yet part of CI, and it has not run on a commit that holds
  the current display output stage.
