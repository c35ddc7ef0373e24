include = "signoff/hamlet_fbdec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/hamlet_fbdec.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# VIEWS
# The layout is made with the PDK's own technology, cell and IO LEFs (their via rules and pad sites), and the
# bond pad of the kit's reference flow.

[platform]
lef = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PAD CELL TIMING VIEWS

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MEMORIES

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# PORT BUDGETS NOT IN THE LIMITS

# The ring is a 10 MHz serial link with no board figure; the specification gives it these budgets
# (interface document, register ring).
[[timing.port]]
name = ["ring_in", "ring_out"]
modes = ["func"]
input_ns = [5.0, 80.0]
output_ns = [0.0, 60.0]

# In shift every other pin is held to the tester's budget of the scan pins.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

# LISTED TIMING OFFSETS

[[timing.offset]]
name = ["u_sdram_phy.capture_reg*"]
reason = "the sdram_dq read capture flops sit on a late clk_sdram leaf of at least 2.5 ns at the slow corner, so that read data crossing the pads within the 10 ns cycle are captured one edge after they are due (specification, pads and board timing)"

# PAD PINS HELD TO THEIR TABLES

[[timing.macro_pin]]
name = ["u_pad_*.u_cell/pad"]
reason = "the output pads drive the specification's 10 pF board load, above the 0.7 to 2.6 pF limits that their library states, while their delay tables reach 10 to 30 pF; the pins are held to the tables' range"
