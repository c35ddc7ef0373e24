include = ["signoff/hamlet_fbdec.limits.toml", "signoff/hamlet_fbdec.common.toml"]
name = "hamlet_fbdec"
design = "design.json"

# CI names the placed DEF for its rtl check: -D layout_def=build/layout/6_place.def
[vars]
layout_def = "build/layout/final.def"

[files]
synth = "build/synth/hamlet_fbdec.v"
def = "$layout_def"
gds = "build/layout/final.gds"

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
