# ============================================================================
# check_gds_layers.py  Layers that differ between two GDS files
# ============================================================================
# Run as: klayout -zz -r scripts/check_gds_layers.py
#             -rd released=RELEASED.gds -rd changed=CHANGED.gds -rd report=REPORT.txt

import os
import xml.etree.ElementTree

import pya

metal_layers = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}
report_file = globals().get("report", "")
lines = []


def finish(reason=None):
    lines.append("GDS LAYER CHECK PASS" if reason is None else f"GDS LAYER CHECK FAIL: {reason}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if report_file:
        os.makedirs(os.path.dirname(os.path.abspath(report_file)), exist_ok=True)
        with open(report_file, "w") as output:
            output.write(text)
    raise SystemExit(0 if reason is None else 1)


# ============================================================================
# Layer names of the kit
# ============================================================================
kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2")
technology = pya.Technology()
try:
    technology.load(os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.lyt"))
except RuntimeError as error:
    finish(f"no KLayout technology in the PDK ({error})")
properties_file = technology.eff_layer_properties_file()
if not os.path.isfile(properties_file):
    finish(f"layer properties {properties_file} of the PDK not found")

names = {}
for entry in xml.etree.ElementTree.parse(properties_file).iter("properties"):
    source = (entry.findtext("source") or "").split("@")[0].strip()
    if entry.findtext("name") and "/" in source:
        names[source] = entry.findtext("name")
if not names:
    finish(f"no named layers in {properties_file}")

# ============================================================================
# Both layouts
# ============================================================================
layouts = []
for side in ("released", "changed"):
    path = globals().get(side, "")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        finish(f"cannot read the {side} GDS '{path}' ({error})")
    if len(layout.top_cells()) != 1:
        finish(f"{path} holds {len(layout.top_cells())} top cells")
    lines.append(f"{side:<10} {path}")
    layouts.append(layout)
before, after = layouts
top_before, top_after = before.top_cell(), after.top_cell()

if top_before.name != top_after.name:
    finish(f"top cells differ ({top_before.name}, {top_after.name})")
if abs(before.dbu - after.dbu) > 1e-9:
    finish(f"database units differ ({before.dbu} um, {after.dbu} um)")
lines.append(f"top cell   {top_before.name}")
lines.append(f"cells      {before.cells()} released, {after.cells()} changed")

layer_index = [{}, {}]
for side, layout in enumerate(layouts):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer_index[side][(info.layer, info.datatype)] = index
layer_keys = sorted(set(layer_index[0]) | set(layer_index[1]))

# ============================================================================
# Cell by cell comparison
# ============================================================================
# A difference in the top cell opens a window around itself for the flat
# XOR below. One inside a placed cell may repeat anywhere, so the whole
# outline is compared then.
changed_keys = set()
window = pya.Region()
whole_outline = False
current = {}


def mark_layers(layout, cell):
    for index in layout.layer_indexes():
        if not cell.bbox(index).empty():
            info = layout.get_info(index)
            changed_keys.add((info.layer, info.datatype))


def open_window(box):
    global whole_outline
    if current["top"]:
        window.insert(box)
    else:
        whole_outline = True


def begin_cell(cell_before, cell_after):
    current["top"] = cell_before.cell_index() == top_before.cell_index()


def begin_layer(info, index_before, index_after):
    current["layer"] = (info.layer, info.datatype)


def shape_differs(shape, property_id):
    changed_keys.add(current["layer"])
    open_window(shape.bbox())


def placement_differs(layout):
    def handler(instance, property_id):
        mark_layers(layout, layout.cell(instance.cell_index))
        open_window(instance.bbox(layout))
    return handler


diff = pya.LayoutDiff()
diff.on_begin_cell.add(begin_cell)
diff.on_begin_layer.add(begin_layer)
diff.on_cell_in_a_only.add(lambda cell: mark_layers(before, cell))
diff.on_cell_in_b_only.add(lambda cell: mark_layers(after, cell))
diff.on_instance_in_a_only.add(placement_differs(before))
diff.on_instance_in_b_only.add(placement_differs(after))
for kind in ("polygon", "path", "box", "text", "edge", "edge_pair"):
    getattr(diff, f"on_{kind}_in_a_only").add(shape_differs)
    getattr(diff, f"on_{kind}_in_b_only").add(shape_differs)
diff.compare(before, after, pya.LayoutDiff.Verbose | pya.LayoutDiff.BoxesAsPolygons
             | pya.LayoutDiff.PathsAsPolygons)

# A layer present in one file only is left out of the cell comparison
for key in layer_keys:
    for side, layout in enumerate(layouts):
        if key in layer_index[side] and key not in layer_index[1 - side]:
            changed_keys.add(key)
            window.insert(layout.top_cell().bbox(layer_index[side][key]))

# Flat regions are faster on the small windows of a change in the top
# cell, deep mode several times faster over the whole outline.
store = None
if whole_outline:
    window = pya.Region(top_before.bbox()) + pya.Region(top_after.bbox())
    store = pya.DeepShapeStore()
    store.threads = 2
window.merge()

# ============================================================================
# Flat shape counts
# ============================================================================
def flat_counts(layout, top):
    placements = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = placements.get(cell_index, 0)
        if count:
            for instance in layout.cell(cell_index).each_inst():
                child = instance.cell_index
                placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counts[(info.layer, info.datatype)] = sum(
            layout.cell(cell_index).shapes(index).size() * count
            for cell_index, count in placements.items())
    return counts


counts = [flat_counts(before, top_before), flat_counts(after, top_after)]

# ============================================================================
# Flat XOR of every changed layer inside the windows
# ============================================================================
# Shapes outside the windows are the same in both files, and a shape that
# only touches a window is taken from both, so the XOR is that of the
# whole flattened top cell.
lines.append("")
lines.append(f"{'layer':<20} {'gds':>7} {'shapes before':>14} {'shapes after':>14} "
             f"{'xor um2':>12}  {'changed':<8} {'allowed':<8}")
unnamed = []
outside = []
masks = {}
for key in layer_keys:
    gds = f"{key[0]}/{key[1]}"
    name = names.get(gds)
    if name is None:
        unnamed.append(gds)
    allowed = name is not None and name.split(".")[0] in metal_layers

    area = 0.0
    if key in changed_keys and not window.is_empty():
        regions = []
        for side, layout in enumerate(layouts):
            region = pya.Region()
            if key in layer_index[side]:
                shapes = pya.RecursiveShapeIterator(layout, layout.top_cell(), layer_index[side][key], window)
                region = pya.Region(shapes, store) if store else pya.Region(shapes)
            regions.append(region)
        area = (regions[0] ^ regions[1]).area() * before.dbu ** 2

    if key in changed_keys:
        masks[key[0]] = (name or gds).split(".")[0]
        if name is not None and not allowed:
            outside.append(f"{name} {gds}")
    lines.append(f"{name or '?':<20} {gds:>7} {counts[0].get(key, 0):>14} {counts[1].get(key, 0):>14} "
                 f"{area:>12.3f}  {'yes' if key in changed_keys else 'no':<8} {'yes' if allowed else 'no':<8}")

# ============================================================================
# Masks and verdict
# ============================================================================
lines.append("")
lines.append("masks to order again: " + (" ".join(masks[layer] for layer in sorted(masks)) or "none"))

problems = []
if unnamed:
    problems.append("layers without a name in the PDK: " + ", ".join(unnamed))
if outside:
    problems.append("changes outside Metal1 to Metal5 and Via1 to Via4: " + ", ".join(outside))
finish("; ".join(problems) if problems else None)
