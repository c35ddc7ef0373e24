include = ["signoff/hamlet_fbdec.limits.toml", "signoff/hamlet_fbdec.common.toml", "signoff/hamlet_fbdec.crossings.toml"]
name = "hamlet_fbdec_eco"

# The ECO database: the frozen RTL and testbench with the saturating deltas and the repairs in their build copy,
# synthesized and laid out afresh at 115 MHz.
design = "build/eco/design.json"

[vars]
layout_def = "build/eco/layout/final.def"

[files]
synth = "build/eco/synth/hamlet_fbdec.v"
def = "$layout_def"
gds = "build/eco/layout/final.gds"

[decks]
extra_rules = false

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

# The ECO conditions against the frozen database of release 1.0: ports, pins, pin order and outline stay, and so
# would every placed cell under an ECO made on that database. This database is laid out afresh for the repairs.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "an ECO keeps the outline, pads, pins and the placement of unchanged cells of the signed-off database"
