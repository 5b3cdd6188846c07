# ============================================================================
# gds.py  GDS of the final layout with the kit's cells
# ============================================================================
# Run as: klayout -zz -r flow/gds.py -rd build_dir=BUILD_DIR

import os
import re

import pya

design = "ddc_channel"
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
sram_masters = [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
]

build = os.path.abspath(build_dir)  # noqa: F821 (set by -rd)
def_file = os.path.join(build, "6_final.def")
gds_file = os.path.join(build, "6_final.gds")

# ============================================================================
# DEF with the kit's layer map
# ============================================================================
# The LEF files are named with absolute paths. Left to the technology's
# own setting they would be looked up beside the DEF, and the signal vias
# would be lost with no more than a warning.
technology = pya.Technology()
technology.load(os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(cells, "lef", "sg13g2_tech.lef"),
    os.path.join(cells, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(srams, "lef", master + ".lef") for master in sram_masters]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    print(f"{def_file} holds no cell {design}")
    raise SystemExit(1)

# ============================================================================
# Cell and macro layouts
# ============================================================================
# The abstracts from the LEF are emptied and filled again from the kit's
# GDS. Vias made while reading the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for gds in [os.path.join(cells, "gds", "sg13g2_stdcell.gds")] + \
        [os.path.join(srams, "gds", master + ".gds") for master in sram_masters]:
    layout.read(gds)

# ============================================================================
# Top cell only
# ============================================================================
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# Some cells inside the SRAMs are empty in the kit's GDS. Every other empty
# cell is a master whose layout was not found.
empty_in_kit = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                          r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not empty_in_kit.match(cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] cell {cell.name} is placed nowhere")
        errors += 1

# ============================================================================
# Pins
# ============================================================================
# The kit's deck wants every pin shape of the block (datatype 2) inside
# drawn metal (datatype 0). The map puts each DEF pin on both, so a pin
# without metal is reported rather than mended.
top = result.cell(design)
for metal in (8, 10, 30, 50, 67, 126):
    shapes = top.begin_shapes_rec(result.layer(metal, 2))
    shapes.max_depth = 0
    pins = pya.Region(shapes)
    drawn = pya.Region(top.begin_shapes_rec(result.layer(metal, 0)))
    bare = pins - drawn
    if not bare.is_empty():
        print(f"[ERROR] {bare.count()} pin shapes on layer {metal} have no drawn metal under them")
        errors += 1

if errors:
    print(f"{errors} errors, no GDS written")
    raise SystemExit(1)
result.write(gds_file)
print(f"wrote {gds_file}")
