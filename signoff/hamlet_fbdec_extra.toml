include = "signoff/hamlet_fbdec.common.toml"
name = "hamlet_fbdec"
design = "design.json"

# CI names the placed DEF for its rtl check: -D layout_def=build/layout/6_place.def
[vars]
layout_def = "build/layout/final.def"

[files]
synth = "build/synth/hamlet_fbdec.v"
def = "$layout_def"
gds = "build/layout/final.gds"
