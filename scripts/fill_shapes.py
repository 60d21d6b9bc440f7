import sys

import pya

# INPUTS
# Given by -rd: gds_file (a filled GDS), cell (the level's top cell) and shapes_file (the output).
FILL = 22
METALS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}

layout = pya.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != cell:
    sys.exit(f"fill shapes: expected the one top cell {cell} in {gds_file}, found {[top.name for top in tops]}")
top = tops[0]

# SHAPES
# Only the top cell's own fill is read. The fill of a hardened block below it belongs to that block's
# own extraction. Fill shapes are rectangles, so anything else is cut into rectangles.
counts = {}
with open(shapes_file, "w") as out:
    out.write(f"# written by scripts/fill_shapes.py from {gds_file}\n")
    out.write(f"dbu {layout.dbu:.6g}\n")
    for name, number in METALS.items():
        index = layout.find_layer(number, FILL)
        counts[name] = 0
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_box():
                boxes = [shape.box]
            elif shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
                pieces = shape.polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids)
                if not all(piece.is_box() for piece in pieces):
                    sys.exit(f"fill shapes: {name} shape at {shape.bbox()} is not a set of rectangles")
                boxes = [piece.bbox() for piece in pieces]
            else:
                continue
            for box in boxes:
                out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                counts[name] += 1

for name, count in counts.items():
    print(f"fill shapes: {name} {count}")
if not sum(counts.values()):
    sys.exit(f"fill shapes: no metal fill on datatype {FILL} in {cell} of {gds_file}")
