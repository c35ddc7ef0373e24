include = "signoff/hamlet_fbdec.common.toml"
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

# Outline, pads, macros, clock tree and the placement of every cell of the signed-off layout stay. Filler cells are
# taken out where the clamp cells go and placed again in the gaps left, so they alone may move or go.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["FILLER_*"]
reason = "filler cells carry no logic and are placed again around the clamp cells"
