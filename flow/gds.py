import os
import pathlib
import subprocess
import sys
import time

import klayout.db as db

# GDS SETTINGS

layout_dir = pathlib.Path(os.environ.get("LAYOUT_DIR", "build/layout"))
kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
kit_ref = kit / "libs.ref"
kit_klayout = kit / "libs.tech" / "klayout"
kit_scripts = kit_klayout / "tech" / "scripts"
flow_platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"

design = "hamlet_fbdec"
def_file = layout_dir / "final.def"
merged_file = layout_dir / "final_merged.gds"
sealed_file = layout_dir / "final_sealed.gds"
metal_file = layout_dir / "final_metal_fill.gds"
gds_file = layout_dir / "final.gds"

sram_masters = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
]
lef_files = [
    kit_ref / "sg13g2_stdcell/lef/sg13g2_tech.lef",
    kit_ref / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    kit_ref / "sg13g2_io/lef/sg13g2_io.lef",
    flow_platform / "lef/bondpad_70x70.lef",
] + [kit_ref / f"sg13g2_sram/lef/{master}.lef" for master in sram_masters]
cell_gds_files = [
    kit_ref / "sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    kit_ref / "sg13g2_io/gds/sg13g2_io.gds",
    flow_platform / "gds/bondpad_70x70.gds",
] + [kit_ref / f"sg13g2_sram/gds/{master}.gds" for master in sram_masters]
layer_map = kit_klayout / "tech/sg13g2.map"

# Activ and GatPoly fill in squares of 4.9 um at a pitch of 6.1 um, which
# keeps the filler rules on width and spacing (AFil.a, AFil.b, GFil.a, GFil.c,
# GFil.d) with margin. Rows of Activ and GatPoly alternating (three of Activ
# to two of GatPoly) go in first, then pairs, then single squares of Activ
# where nothing longer fits.
fill_pitch = 6.1
fill_square = 4.9
fill_patterns = ["AGAGA", "AG", "A"]
cell_keepout = 2.0                 # from every cell outline, above the 1.5 of AFil.i
seal_keepout = 2.0                 # from the inner edge of the seal ring
fill_tile = 400.0
manufacturing_grid = 0.005
activ_filler = (1, 22)
gatpoly_filler = (5, 22)
edge_seal = (39, 0)


def klayout_run(script, defines, inputs=()):
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit_klayout))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(script)]
    for key, value in defines:
        command += ["-rd", key if value is None else f"{key}={value}"]
    command += [str(path) for path in inputs]
    started = time.time()
    subprocess.run(command, check=True, env=environment)
    print(f"GDS: {pathlib.Path(script).name} took {time.time() - started:.0f} s")


# MERGE

# The DEF is read with the LEFs for the vias and the pin shapes, and every
# cell takes its layout from the kit's GDS.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = str(layer_map)
config.lef_files = [str(path) for path in lef_files]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = [str(path) for path in cell_gds_files]
config.produce_cell_outlines = False
layout = db.Layout()
layout.read(str(def_file), options)
top = layout.top_cell()
if top.name != design:
    sys.exit(f"GDS: top cell is {top.name}, not {design}")

empty = sorted(
    layout.cell(index).name
    for index in top.each_child_cell()
    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith(config.via_cellname_prefix)
)
if empty:
    sys.exit(f"GDS: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
die = top.dbbox()
outlines = db.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith(config.via_cellname_prefix):
        outlines.insert(instance.bbox())
outlines.merge()
merged_dbu = layout.dbu
layout.write(str(merged_file))
print(f"GDS: merged {top.child_instances()} instances, die {die.width():.2f} x {die.height():.2f} um")

# SEAL RING

klayout_run(kit_scripts / "sealring.py", [
    ("width", die.width()), ("height", die.height()),
    ("offset_x", die.left), ("offset_y", die.bottom),
    ("input", merged_file), ("output", sealed_file),
])

# METAL FILL

# The kit's filler fills Metal1 to TopMetal2 in minutes. Its Activ and
# GatPoly step is left out for its run time on a die of this size, and that
# fill is made below instead.
klayout_run(kit_scripts / "filler.py", [("output_file", metal_file), ("no_activ", None)], [sealed_file])

# ACTIV AND GATPOLY FILL

# Fill goes only where no cell stands, with a margin to every cell outline,
# and inside the seal ring, so that no device layer lies over a cell.
layout = db.Layout()
layout.read(str(metal_file))
top = layout.cell(design)
if top is None:
    sys.exit(f"GDS: {metal_file} has no cell {design}")

if layout.dbu != merged_dbu:
    sys.exit("GDS: database unit changed between merge and fill")
seal = db.Region(top.begin_shapes_rec(layout.layer(*edge_seal))).merged()
inner = seal.holes()
if inner.is_empty():
    sys.exit("GDS: no seal ring with an inner edge found")
inner = inner.sized(-int(seal_keepout / layout.dbu))
blocked = outlines.sized(int(cell_keepout / layout.dbu))

grid = int(round(manufacturing_grid / layout.dbu))
margin = (fill_pitch - fill_square) / 2
fill_cells = {}
for kinds in fill_patterns:
    cell = layout.create_cell(f"{design}_fill_{kinds.lower()}")
    for column, kind in enumerate(kinds):
        layer = activ_filler if kind == "A" else gatpoly_filler
        left = column * fill_pitch + margin
        cell.shapes(layout.layer(*layer)).insert(db.DBox(left, margin, left + fill_square, margin + fill_square))
    fill_cells[kinds] = cell


# Each piece of the free area gets its own origin, on the manufacturing grid
# at its lower left corner, which places more fill than one origin for the
# whole die.
def fill(region, kinds):
    box = db.DBox(0, 0, len(kinds) * fill_pitch, fill_pitch).to_itype(layout.dbu)
    row = db.DVector(len(kinds) * fill_pitch, 0).to_itype(layout.dbu)
    column = db.DVector(0, fill_pitch).to_itype(layout.dbu)
    remaining = db.Region()
    for polygon in region.each():
        corner = polygon.bbox().p1
        origin = db.Point(-(-corner.x // grid) * grid, -(-corner.y // grid) * grid)
        unfilled = db.Region()
        top.fill_region(db.Region(polygon), fill_cells[kinds].cell_index(), box, row, column, origin, unfilled,
                        db.Vector(), None)
        remaining += unfilled
    return remaining


fill_area = inner - blocked
tile = int(fill_tile / layout.dbu)
bounds = fill_area.bbox()
for x in range(bounds.left, bounds.right, tile):
    for y in range(bounds.bottom, bounds.top, tile):
        part = fill_area & db.Region(db.Box(x, y, x + tile, y + tile))
        for kinds in fill_patterns:
            if part.is_empty():
                break
            part = fill(part, kinds)

activ_area = db.Region(top.begin_shapes_rec(layout.layer(*activ_filler))).area() * layout.dbu ** 2
gatpoly_area = db.Region(top.begin_shapes_rec(layout.layer(*gatpoly_filler))).area() * layout.dbu ** 2
print(f"GDS: Activ fill {activ_area / 1e6:.3f} mm2, GatPoly fill {gatpoly_area / 1e6:.3f} mm2,"
      f" in {fill_area.area() * layout.dbu ** 2 / 1e6:.3f} mm2 free of cells")

# CORE METAL FILL

# Inside the pad ring the kit's fill leaves Metal2 to Metal5 under their 25%
# window density (MxFil.h), because its squares of 1 and 4 um rarely fit
# between the routes. The free space there, kept 0.5 um from all metal, is
# filled in square pieces on a grid. Parts of a piece narrower than the
# filler's width are cut off, and a piece still too narrow or too close to
# another is dropped whole (r08, with a width of 0.4 um, had 957,000 places
# under MxFil.a1 and MxFil.b). Metal2 has the least free space and takes the
# densest grid. The upper layers are sparser, since Metal4 and Metal5 with a
# dense grid went past the 60% global maximum (Mx.k). Metal5 pieces of 2 um
# at a 4 um pitch cover at most 25%, and four windows over the table RAMs,
# where Metal5 carries little else, came out under the 25% of MxFil.h.
metal_fill_layers = [      # layer, name, piece and gap in um, the piece under the 5 um of MxFil.a2
    (10, "Metal2", 4.0, 0.5),
    (30, "Metal3", 3.0, 1.0),
    (50, "Metal4", 2.5, 1.5),
    (67, "Metal5", 2.5, 1.5),
]
metal_fill_space = 0.5             # above the 0.42 of MxFil.c
metal_fill_min_width = 1.0         # MxFil.a1
metal_fill_min_gap = 0.42          # MxFil.b
metal_fill_min_area = 1.0
core_border = 330.0                # seal ring space, bond pad, pad cell and a gap
core = db.Region(top.bbox().enlarged(-int(core_border / layout.dbu), -int(core_border / layout.dbu)))
bond_pads = db.Region(top.begin_shapes_rec(layout.layer(41, 0))).sized(int(5.0 / layout.dbu))
devices = db.Region(top.begin_shapes_rec(layout.layer(26, 0))).sized(int(1.0 / layout.dbu))
space = int(round(metal_fill_space / layout.dbu))
min_width = int(round(metal_fill_min_width / layout.dbu))
min_space = int(round(metal_fill_min_gap / layout.dbu))
min_area = int(metal_fill_min_area / layout.dbu ** 2)
for number, name, piece_um, gap_um in metal_fill_layers:
    piece = int(round(piece_um / layout.dbu))
    pitch = piece + int(round(gap_um / layout.dbu))
    taken = db.Region()
    for datatype in (0, 2, 22, 23, 24):
        taken += db.Region(top.begin_shapes_rec(layout.layer(number, datatype)))
    free = (inner & core) - taken.sized(space, space, 2) - bond_pads - devices
    shapes = top.shapes(layout.layer(number, 22))
    bounds = free.bbox()
    for x in range(bounds.left, bounds.right, tile):
        for y in range(bounds.bottom, bounds.top, tile):
            part = free & db.Region(db.Box(x, y, x + tile, y + tile))
            if part.is_empty():
                continue
            pieces = db.Region()
            for left in range(x // pitch * pitch, x + tile, pitch):
                for bottom in range(y // pitch * pitch, y + tile, pitch):
                    pieces.insert(db.Box(left, bottom, left + piece, bottom + piece))
            pieces = (part & pieces).sized(-min_width // 2, -min_width // 2, 2).sized(min_width // 2, min_width // 2, 2).merged()
            narrow = pieces.width_check(min_width).polygons()
            crowded = (pieces.space_check(min_space).polygons() + pieces.notch_check(min_space).polygons())
            pieces = pieces.not_interacting(narrow + crowded)
            shapes.insert(pieces.with_area(min_area, None, False))
    filled = db.Region(top.begin_shapes_rec(layout.layer(number, 22))).area() * layout.dbu ** 2
    print(f"GDS: {name} fill {filled / 1e6:.3f} mm2")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(str(gds_file), options)
print(f"GDS: wrote {gds_file}")
