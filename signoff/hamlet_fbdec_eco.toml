include = ["signoff/hamlet_fbdec.limits.toml", "signoff/hamlet_fbdec.common.toml"]
name = "hamlet_fbdec_eco"

# The saturating-delta ECO: the patched RTL and testbench in their build copy, the netlist synthesized from them,
# and the layout that the ECO script made from the signed-off database.
design = "build/eco/design.json"

[vars]
layout_def = "build/eco/layout/final.def"

[files]
synth = "build/eco/synth/hamlet_fbdec.v"
def = "$layout_def"
gds = "build/eco/layout/final.gds"

[decks]
extra_rules = false

# Outline, pads, macros, clock tree and the placement of every cell of the signed-off layout stay. The filler cells,
# which the ECO takes out and places again around the clamp cells, are not compared.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the saturating-delta ECO adds cells only, on the signed-off database"

# MODES
# The core period is passed to the functional constraints, from which the clock, its uncertainty, the crossing
# bounds and the rst_n bound follow.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "8.695" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
