#!/usr/bin/env python3
import argparse
import json
import multiprocessing
import re
import sys
import time

import klayout.db as db

# RULES
# Fill shapes go on datatype 22 of each layer. clearance is the space to drawn shapes of the same layer,
# space the space between fill shapes and edge the distance from the level's outline. Sizes are tried
# largest first, each on what the larger ones left. Metal fill keeps 1.0 um from wiring and 1.2 um
# between its own shapes, as the platform's fill settings do, which leaves every layer well below the
# kit's 60% maximum. Metal2 carries most of the pin access, and at 1.0 um its fill left an 800 um
# window at the partition's pin field at 23.5%, under the kit's 25%: it keeps 0.6 um. So does Metal3,
# whose fill at 1.0 um left two of the top's windows over the partitions' logic at 23.4% and 24.6%
# (density-r07). TopMetal keeps 3.5 um from the outline, because a level above may run its own straps
# right beside it.
FILL = 22
NOFILL = 23
METAL_SIZES = [(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (2.0, 2.0), (1.2, 1.2)]
TOP_METAL_SIZES = [(10.0, 10.0), (10.0, 5.0), (5.0, 10.0), (5.0, 5.0)]
LAYERS = {
    "Activ": dict(number=1, clearance=0.42, space=1.6, edge=2.0,
                  sizes=[(4.8, 4.8), (4.8, 2.4), (2.4, 4.8), (2.4, 2.4), (1.2, 1.2)]),
    "Metal1": dict(number=8, clearance=0.6, space=1.2, edge=2.0, sizes=METAL_SIZES),
    "Metal2": dict(number=10, clearance=0.6, space=0.6, edge=2.0, sizes=METAL_SIZES),
    "Metal3": dict(number=30, clearance=0.6, space=1.2, edge=2.0, sizes=METAL_SIZES),
    "Metal4": dict(number=50, clearance=1.0, space=1.2, edge=2.0, sizes=METAL_SIZES),
    "Metal5": dict(number=67, clearance=1.0, space=1.2, edge=2.0, sizes=METAL_SIZES),
    "TopMetal1": dict(number=126, clearance=3.0, space=3.0, edge=3.5, sizes=TOP_METAL_SIZES),
    "TopMetal2": dict(number=134, clearance=3.0, space=3.0, edge=3.5, sizes=TOP_METAL_SIZES),
}
# Metal1 fill in row stretches without cells: one bar between each pair of rails, 2.1 um high and 0.6 um
# from both 0.44 um rails, on the row pitch, ahead of the other sizes. Its footprint is the bar and its
# clearance; it steps by the row pitch up and by 6.2 um along.
ROW_BAR = (5.0, 2.1)
RAIL_HALF_WIDTH = 0.22

MEASURED = {"GatPoly": 5, **{name: rule["number"] for name, rule in LAYERS.items()}}
WINDOWED = ("Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5")

# Activ fill keeps 1.1 um from gates and contacts and 1.0 um from well edges. Inside the rows every
# cell carries gates, so the outlines of the cells that draw any of these layers are the keep-out there.
# Row stretches without cells (trim_fill.tcl) take Activ fill like the space outside the rows. Its
# 1.6 um space, as in the kit's own fill pattern, holds a large empty area at 56%, under the kit's 65%
# window maximum.
FRONT_END = (1, 5, 6, 26, 31, 32, 46)
TRANS = 26

# GatPoly fill lies in the lanes between the 4.8 um Activ fill squares, never over them: beside each
# square one bar above it and one to its right, 1.2 um wide and 3.8 um long, 0.2 um from the square.
# Bars of neighbouring squares stand 0.99 um apart at their corners (the kit's GFil.c asks 0.8). They
# keep 1.1 um from the cells' outlines, the keep cells that draw any front-end layer and the level's own
# front-end shapes (GFil.d, GFil.e, GFil.f), and stay off the Activ fill.
GATPOLY = 5
GATPOLY_CLEARANCE = 1.1
GATPOLY_BAR = (0.5, 0.2, 3.8, 1.2)   # offset along the square's side, gap to it, length, width

layout = None
top = None
blocks = {}
windows_wanted = False
keep_indexes = []
keep_boxes = []
lanes = []
rows = None


def um(value):
    return int(round(value / layout.dbu))


def datatypes(number):
    return [info.datatype for info in (layout.get_info(index) for index in layout.layer_indexes())
            if info.layer == number]


def shapes(number, keep=lambda datatype: datatype not in (FILL, NOFILL), cell=None):
    """One layer's shapes below cell (the level's top cell), without the keep cells' contents."""
    region = db.Region()
    for datatype in datatypes(number):
        if keep(datatype):
            iterator = (cell or top).begin_shapes_rec(layout.layer(number, datatype))
            if keep_indexes:
                iterator.unselect_cells(keep_indexes)
            region.insert(iterator)
    return region


def placed(number):
    """One layer's shapes in the level's top cell, and the extent of that layer in each cell placed there.
    The extent covers a via's pad exactly and all of a standard cell's Metal1, whose gaps are too narrow
    for fill anyway; it spares the merge of a million cell shapes."""
    region = db.Region()
    extents = {}
    for datatype in datatypes(number):
        if datatype in (FILL, NOFILL):
            continue
        layer = layout.layer(number, datatype)
        region.insert(top.shapes(layer))
        for instance in top.each_inst():
            index = instance.cell.cell_index()
            if index in keep_indexes:
                continue
            key = (index, layer)
            if key not in extents:
                extents[key] = instance.cell.bbox_per_layer(layer)
            if not extents[key].empty():
                for trans in instance.cell_inst.each_cplx_trans():
                    region.insert(extents[key].transformed(trans))
    return region


def draws(cell, number):
    return any(not cell.bbox_per_layer(layout.layer(number, datatype)).empty() for datatype in datatypes(number))


def obstacles(name, rule):
    number, space = rule["number"], rule["space"]
    blocked = db.Region()
    for cell, box in keep_boxes:
        if draws(cell, number):
            blocked.insert(box.enlarged(um(rule["clearance"]), um(rule["clearance"])))
    blocked += shapes(number, lambda datatype: datatype == NOFILL)
    if name == "Activ":
        blocked += front_end_outlines().sized(um(1.1 - space / 2))
        own = db.Region()
        for layer in FRONT_END:
            for datatype in datatypes(layer):
                if datatype not in (FILL, NOFILL):
                    own.insert(top.shapes(layout.layer(layer, datatype)))
        blocked += own.sized(um(1.5 - space / 2))
        return blocked
    blocked += placed(number).sized(um(rule["clearance"] - space / 2))
    blocked += shapes(TRANS).sized(um((4.9 if number >= 126 else 1.0) - space / 2))
    if name == "TopMetal2" and lanes:
        pitch, centre, half_width = lanes
        band = half_width + rule["clearance"] - space / 2
        outline = top.dbbox()
        for index in range(-1, int(outline.top / pitch) + 2):
            middle = centre + index * pitch
            blocked.insert(db.Box(um(outline.left), um(middle - band), um(outline.right), um(middle + band)))
    return blocked


def front_end_outlines():
    """Boxes of the cells placed in the level's top cell that draw any front-end layer."""
    outlines = db.Region()
    front_end = {}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.cell_index() in keep_indexes:
            continue
        if cell.cell_index() not in front_end:
            front_end[cell.cell_index()] = any(draws(cell, layer) for layer in FRONT_END)
        if front_end[cell.cell_index()]:
            outlines.insert(instance.bbox())
    return outlines.merged()


def gatpoly_fill(activ_boxes):
    """GatPoly fill bars beside the Activ fill squares of the largest size, in database units."""
    started = time.time()
    clearance = um(GATPOLY_CLEARANCE)
    offset, gap, length, width = (um(value) for value in GATPOLY_BAR)
    square = um(LAYERS["Activ"]["sizes"][0][0])
    inset = um(LAYERS["Activ"]["edge"])
    outline = top.bbox().enlarged(-inset, -inset)
    forbidden = db.Region()
    for cell, box in keep_boxes:
        if any(draws(cell, layer) for layer in FRONT_END):
            forbidden.insert(box.enlarged(clearance, clearance))
    forbidden += front_end_outlines().sized(clearance)
    own = db.Region()
    for layer in FRONT_END:
        for datatype in datatypes(layer):
            if datatype not in (FILL, NOFILL):
                own.insert(top.shapes(layout.layer(layer, datatype)))
    forbidden += own.sized(clearance)
    forbidden += shapes(TRANS).sized(clearance)
    forbidden += shapes(GATPOLY, lambda datatype: datatype == NOFILL)
    activ = db.Region()
    for box in activ_boxes:
        activ.insert(db.Box(*box))
    # Sized one unit short of the gap, so that a bar at exactly the gap does not touch it.
    forbidden += activ.sized(gap - 1)
    candidates = db.Region()
    for x0, y0, x1, y1 in activ_boxes:
        if x1 - x0 != square or y1 - y0 != square:
            continue
        candidates.insert(db.Box(x0 + offset, y1 + gap, x0 + offset + length, y1 + gap + width))
        candidates.insert(db.Box(x1 + gap, y0 + offset, x1 + gap + width, y0 + offset + length))
    bars = candidates.not_interacting(forbidden).inside(db.Region(outline))
    print(f"fill:       GatPoly done in {time.time() - started:.0f} s", flush=True)
    return [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in bars.each())]


def tiles(region, pitch_x, pitch_y, origin=db.Point(0, 0)):
    """The region cut at multiples of the fill pitch from origin, about 400 um apart, in strips and then in
    tiles. Every place of the pattern lies inside one tile, so the fill is the same as on the whole
    region, and the filler's time no longer grows with the extent of each polygon."""
    step_x = pitch_x * max(1, round(um(400.0) / pitch_x))
    step_y = pitch_y * max(1, round(um(400.0) / pitch_y))
    extent = region.bbox()
    x0, y0 = origin.x, origin.y
    for row in range((extent.bottom - y0) // step_y, (extent.top - y0) // step_y + 1):
        bottom = y0 + row * step_y
        strip = region & db.Region(db.Box(extent.left, bottom, extent.right, bottom + step_y))
        if strip.is_empty():
            continue
        for column in range((extent.left - x0) // step_x, (extent.right - x0) // step_x + 1):
            left = x0 + column * step_x
            piece = strip & db.Region(db.Box(left, bottom, left + step_x, bottom + step_y))
            if not piece.is_empty():
                yield piece


def fill_layer(name):
    """Fill boxes of one layer, in database units."""
    started = time.time()
    rule = LAYERS[name]
    work = layout.create_cell(f"fill_work_{name}")
    inset = um(rule["edge"] - rule["space"] / 2)
    remaining = db.Region(top.bbox().enlarged(-inset, -inset)) - obstacles(name, rule)
    half = um(rule["space"] / 2)
    layer = layout.layer(rule["number"], FILL)
    if name == "Metal1" and rows:
        remaining = fill_rows(work, layer, rule, remaining)
    for width, height in rule["sizes"]:
        shape = layout.create_cell(f"fill_{name}_{width:g}x{height:g}")
        shape.shapes(layer).insert(db.Box(0, 0, um(width), um(height)))
        footprint = db.Box(-half, -half, um(width) + half, um(height) + half)
        if rule["number"] >= 126:
            # Few, long lanes: each gets its own origin at its lower left corner, which lies on the grid.
            left = db.Region()
            for polygon in remaining.each():
                corner = polygon.bbox().p1
                work.fill_region(db.Region(polygon), shape.cell_index(), footprint, corner, left, db.Vector(0, 0), None)
        else:
            left = db.Region()
            for piece in tiles(remaining, footprint.width(), footprint.height()):
                work.fill_region(piece, shape.cell_index(), footprint, db.Point(0, 0), left, db.Vector(0, 0), None)
        remaining = left
    print(f"fill:       {name} done in {time.time() - started:.0f} s", flush=True)
    work.flatten(True)
    boxes = [(box.left, box.bottom, box.right, box.top) for box in (shape.bbox() for shape in work.shapes(layer).each())]
    if name == "Activ":
        return [(name, boxes), ("GatPoly", gatpoly_fill(boxes))]
    return [(name, boxes)]


def fill_rows(work, layer, rule, remaining):
    """Metal1 bars between the rails of the rows, on the row pitch; returns what they left."""
    y0, pitch = rows
    width, height = (um(value) for value in ROW_BAR)
    clearance, space = um(rule["clearance"]), um(rule["space"])
    bar = layout.create_cell("fill_Metal1_row")
    bar.shapes(layer).insert(db.Box(0, 0, width, height))
    # The bar lies in the middle of the row. As for the other sizes, the obstacles were sized by the
    # clearance less half the space, and the footprint adds half the space all round.
    if height + 2 * clearance + um(2 * RAIL_HALF_WIDTH) > pitch:
        raise SystemExit("fill: the Metal1 row bar does not fit between the rails")
    footprint = db.Box(-space // 2, -space // 2, width + space // 2, height + space // 2)
    origin = db.Point(0, y0 + (pitch - height) // 2 - space // 2)
    left = db.Region()
    for piece in tiles(remaining, width + space, pitch, origin):
        work.fill_region(piece, bar.cell_index(), footprint, db.Vector(width + space, 0), db.Vector(0, pitch),
                         origin, left, db.Vector(0, 0), None)
    return left


def merged(cell, number, skip=()):
    region = db.Region()
    for datatype in datatypes(number):
        if datatype != NOFILL:
            iterator = cell.begin_shapes_rec(layout.layer(number, datatype))
            if skip:
                iterator.unselect_cells(list(skip))
            region.insert(iterator)
    return region.merged()


def windows():
    """The kit's density windows: 800 um squares every 400 um from the lower left corner, and a row and a
    column more against the upper and right edges."""
    outline, size, step = top.bbox(), um(800.0), um(400.0)

    def starts(low, high):
        if high - low <= size:
            return [low]
        found = list(range(low, high - size + 1, step))
        return found + ([high - size] if found[-1] != high - size else [])

    return [db.Box(x, y, min(x + size, outline.right), min(y + size, outline.top))
            for x in starts(outline.left, outline.right) for y in starts(outline.bottom, outline.top)]


def measure_layer(name):
    """Merged area of one layer in the level's own shapes and fill, and in each kind of keep cell; and the
    lowest and highest cover of a density window where every keep cell's shapes are at hand."""
    number = MEASURED[name]
    own = merged(top, number, keep_indexes)
    kept, whole = {}, own.dup()
    for cell, _ in keep_boxes:
        if cell.name not in kept:
            kept[cell.name] = merged(cell, number)
    cover = []
    if name in WINDOWED and (windows_wanted or not blocks):
        for instance in top.each_inst():
            if instance.cell.cell_index() in keep_indexes:
                for trans in instance.cell_inst.each_cplx_trans():
                    whole += kept[instance.cell.name].transformed(trans)
        cover = [(whole & db.Region(box)).area() / box.area() for box in windows()]
    return name, own.area(), {cell: region.area() for cell, region in kept.items()}, cover


def def_rows(path):
    """Lowest row and row pitch of a DEF, in the layout's database units."""
    scale, ys = None, set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = layout.dbu * float(fields[3])
            elif fields[:1] == ["ROW"]:
                ys.add(int(fields[4]))
            elif fields[:1] == ["COMPONENTS"]:
                break
    if scale is None or len(ys) < 2:
        raise SystemExit(f"fill: {path}: no units or fewer than two rows")
    ys = sorted(ys)
    pitch = min(b - a for a, b in zip(ys, ys[1:]))
    if any((y - ys[0]) % pitch for y in ys):
        raise SystemExit(f"fill: {path}: rows off a common pitch")
    return round(ys[0] / scale), round(pitch / scale)


def main():
    global layout, top, keep_indexes, keep_boxes, lanes, windows_wanted, rows
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--report", required=True, help="areas and densities per layer (JSON)")
    parser.add_argument("--keep", default="", help="cells whose outline is a keep-out on each layer that they draw")
    parser.add_argument("--blocks", nargs="*", default=[], help="fill reports of keep cells, for their areas")
    parser.add_argument("--topmetal2-lanes", default="", help="pitch, centre and half-width (um) of straps above")
    parser.add_argument("--measure", action="store_true", help="density of each layer and window (minutes)")
    parser.add_argument("--windows", action="store_true", help="windows also where keep cells have reports, from their shapes")
    parser.add_argument("--def", dest="def_file", help="the level's DEF, whose rows set the Metal1 bars' pitch")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()

    def log(message):
        print(f"fill: {time.time() - started:5.0f} s  {message}", flush=True)

    # BLOCK REPORTS
    # The layout step writes a block's report without its measured areas, so a measured run checks for
    # them before it spends minutes on the fill.
    for path in args.blocks:
        with open(path) as handle:
            block = json.load(handle)
        missing = [name for name in MEASURED if "total_um2" not in block["layers"].get(name, {})]
        if args.measure and missing:
            layers = "any layer" if len(missing) == len(MEASURED) else ", ".join(missing)
            raise SystemExit(f"fill: {path}: the fill report of {block['cell']} has no total_um2 for "
                             f"{layers}, which --measure takes from it. That report was written "
                             f"without --measure: rebuild {block['cell']}'s fill with FILL_MEASURE=1 "
                             f"(flow/common/fill.mk) and measure again.")
        blocks[block["cell"]] = block

    layout = db.Layout()
    layout.read(args.gds_in)
    top = layout.top_cell()
    dbu = layout.dbu
    pattern = re.compile(args.keep) if args.keep else None
    keep_indexes = [cell.cell_index() for cell in layout.each_cell() if pattern and pattern.fullmatch(cell.name)]
    keep_boxes = [(instance.cell, instance.bbox()) for instance in top.each_inst() if instance.cell.cell_index() in keep_indexes]
    lanes = [float(value) for value in args.topmetal2_lanes.split()]
    windows_wanted = args.windows
    if args.def_file:
        rows = def_rows(args.def_file)
        log(f"rows from {args.def_file}: first at {rows[0] * dbu:g} um, pitch {rows[1] * dbu:g} um")
    outline_area = top.bbox().area() * dbu * dbu
    log(f"{top.name}: {top.dbbox()}, {len(keep_boxes)} keep cells")

    # FILL
    # One process per layer; each reads the layout as it was when the processes started.
    context = multiprocessing.get_context("fork")
    with context.Pool(args.threads) as pool:
        filled = pool.map(fill_layer, LAYERS, chunksize=1)
    report = {"cell": top.name, "outline_um2": outline_area, "layers": {}}
    for name, boxes in [pair for pairs in filled for pair in pairs]:
        layer = layout.layer(MEASURED[name], FILL)
        area = 0
        for box in boxes:
            top.shapes(layer).insert(db.Box(*box))
            area += (box[2] - box[0]) * (box[3] - box[1])
        log(f"{name}: {len(boxes)} shapes")
        report["layers"][name] = {"fill_um2": area * dbu * dbu, "fill_shapes": len(boxes)}

    # DENSITY
    # Over the outline, as the kit's deck measures a die without a boundary shape. A keep cell with a
    # fill report of its own counts at that report's area, else at its drawn area. Windows are measured
    # only where no keep cell comes with a report, or with --windows, which reads the keep cells' shapes.
    measured = []
    if args.measure:
        with context.Pool(args.threads) as pool:
            measured = pool.map(measure_layer, MEASURED, chunksize=1)
    for name, own, kept, cover in measured:
        entry = report["layers"].setdefault(name, {"fill_um2": 0.0, "fill_shapes": 0})
        total = own * dbu * dbu
        for cell, _ in keep_boxes:
            total += blocks[cell.name]["layers"][name]["total_um2"] if cell.name in blocks else kept[cell.name] * dbu * dbu
        entry["total_um2"] = total
        entry["density_pct"] = round(100 * total / outline_area, 2)
        entry["fill_pct"] = round(100 * entry["fill_um2"] / outline_area, 2)
        windowed = ""
        if cover:
            entry["window_min_pct"] = round(100 * min(cover), 2)
            entry["window_max_pct"] = round(100 * max(cover), 2)
            windowed = f", windows {entry['window_min_pct']:.2f}% to {entry['window_max_pct']:.2f}%"
        log(f"{name}: density {entry['density_pct']:.2f}% ({entry['fill_pct']:.2f}% fill){windowed}")

    # OUTPUT
    for cell in list(layout.each_cell()):
        if cell.name.startswith("fill_"):
            layout.delete_cell(cell.cell_index())
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.select_cell(top.cell_index())
    layout.write(args.gds_out, options)
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    log(f"wrote {args.gds_out}")


if __name__ == "__main__":
    sys.exit(main())
