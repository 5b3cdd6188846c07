# ============================================================================
# base_layer_change.py  GDS copy with one GatPoly rectangle added
# ============================================================================
# Run as: klayout -zz -r tests/faults/base_layer_change.py -rd source=IN.gds -rd target=OUT.gds
#
# Deliberate test fault: a metal-only change leaves GatPoly as released, so
# the project's GDS layer check must refuse this copy and name GatPoly.

import pya

layout = pya.Layout()
layout.read(source)  # noqa: F821 (set by -rd)
top = layout.top_cell()
gate = layout.layer(5, 0)

# Free spot near the middle of the outline
# The rectangle is moved east until no GatPoly lies within 0.5 um of it,
# so the fault shows as XOR area and not only as a new shape.
outline = top.bbox()
box = pya.Box(0, 0, 130, 1000).moved(outline.center().x, outline.center().y)
while not pya.Region(pya.RecursiveShapeIterator(layout, top, gate, box.enlarged(500, 500))).is_empty():
    box = box.moved(2000, 0)
    if not box.inside(outline):
        raise RuntimeError("no free spot for the GatPoly rectangle")

top.shapes(gate).insert(box)
layout.write(target)  # noqa: F821 (set by -rd)
print(f"added GatPoly.drawing 5/0 at {box.to_dtype(layout.dbu)} um in {top.name}")
