# ============================================================================
# layout_image.py  Layout picture of a DEF in KLayout
# ============================================================================

import glob
import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef")))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Cell outlines, macro bodies, pins and the upper grid. Metal1 to Metal3
# inside the cells would hide the floorplan at this scale.
style = {
    "OUTLINE":       (0x606060, 1),
    "Metal4.OBS":    (0x4060c0, 9),
    "Metal2.PIN":    (0xd02020, 0),
    "Metal3.PIN":    (0xd02020, 0),
    "Metal5":        (0x20a040, 0),
    "TopMetal1":     (0xe08000, 0),
}
# A routed picture shows the signal wires in place of the cell outlines,
# which fill cells would turn into one grey area.
if globals().get("routed", "0") == "1":
    del style["OUTLINE"]
    style.update({
        "Metal2": (0x6080d0, 0),
        "Metal3": (0xd06060, 0),
        "Metal4": (0x50a050, 0),
    })

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split(" ")[0].split("@")[0]
    match = [key for key in style if name == key or name.startswith(key + ".")]
    properties.visible = bool(match) and not name.endswith("LABEL")
    if match:
        color, pattern = style[match[0]]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
# The picture is 1,600 pixels wide unless the caller passes another width.
image_width = int(globals().get("width", 1600))
view.save_image(png_file, image_width, image_width * 11 // 16)
