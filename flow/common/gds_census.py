#!/usr/bin/env python3
"""Shape census of a level's GDS, for the density deck's run time.

For each layer that the kit's density deck reads, counts the flat shapes (as the deck counts them) and
splits them by the kind of cell that draws them: the kit's SRAMs (with every cell below them), logic
cells, decap cells, filler cells, router via cells, the partition's own wiring and fill, and the level's
top cell (its wiring, and its fill on datatype 22). Also counts the flat instances of each kind.

    $PYTHON_EXE flow/common/gds_census.py GDS [--top NAME] [--json OUT]
"""
import argparse
import json
import re
import sys

import klayout.db as kdb

# Layers that the density deck reads (layer, datatype), by the deck's names.
LAYERS = {
    "Activ": (1, 0), "Activ.fill": (1, 22), "GatPoly": (5, 0), "GatPoly.fill": (5, 22),
    "Metal1": (8, 0), "Metal1.fill": (8, 22), "Metal2": (10, 0), "Metal2.fill": (10, 22),
    "Metal3": (30, 0), "Metal3.fill": (30, 22), "Metal4": (50, 0), "Metal4.fill": (50, 22),
    "Metal5": (67, 0), "Metal5.fill": (67, 22), "TopMetal1": (126, 0), "TopMetal1.fill": (126, 22),
    "TopMetal2": (134, 0), "TopMetal2.fill": (134, 22),
}

KINDS = ["sram", "logic", "decap", "filler", "antenna", "tap", "via", "partition", "top"]


def kind_of(name, top, sram_cells):
    if name == top:
        return "top"
    if name in sram_cells:
        return "sram"
    if name == "deint_part":
        return "partition"
    if re.match(r"sg13g2_decap_", name):
        return "decap"
    if re.match(r"sg13g2_fill_", name):
        return "filler"
    if re.match(r"sg13g2_antenna", name):
        return "antenna"
    if re.match(r"sg13g2_", name):
        return "logic"
    return "via"


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("gds")
    ap.add_argument("--top")
    ap.add_argument("--json")
    args = ap.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        sys.exit("gds_census: no top cell")

    # Every cell at or below a kit SRAM counts as SRAM.
    sram_cells = set()
    for cell in layout.each_cell():
        if cell.name.startswith("RM_IHPSG13_"):
            sram_cells.add(cell.name)
            for ci in cell.called_cells():
                sram_cells.add(layout.cell(ci).name)

    # Flat placements of each cell below the top (arrays counted element by element), top-down.
    placements = {top.cell_index(): 1}
    order = list(layout.each_cell_top_down())
    reachable = set(top.called_cells()) | {top.cell_index()}
    for ci in order:
        if ci not in reachable or ci not in placements:
            continue
        n = placements[ci]
        for inst in layout.cell(ci).each_inst():
            placements[inst.cell_index] = placements.get(inst.cell_index, 0) + n * inst.size()

    layer_index = {name: layout.find_layer(ld[0], ld[1]) for name, ld in LAYERS.items()}
    shapes = {name: {k: 0 for k in KINDS} for name in LAYERS}
    instances = {k: 0 for k in KINDS}
    cells_of_kind = {k: 0 for k in KINDS}
    for ci, n in placements.items():
        cell = layout.cell(ci)
        kind = kind_of(cell.name, top.name, sram_cells)
        # Instances: count the placements of the cells that a level places (not the SRAM's insides).
        if kind != "sram" or cell.name.startswith("RM_IHPSG13_"):
            instances[kind] += n
            cells_of_kind[kind] += 1
        for name, li in layer_index.items():
            if li is None:
                continue
            count = cell.shapes(li).size()
            if count:
                shapes[name][kind] += n * count

    report = {"gds": args.gds, "top": top.name, "shapes": shapes, "placements": instances,
              "distinct_cells": cells_of_kind}
    if args.json:
        with open(args.json, "w") as f:
            json.dump(report, f, indent=1)
    print(f"gds {args.gds} top {top.name}")
    print(f"{'layer':16s}" + "".join(f"{k:>12s}" for k in KINDS) + f"{'total':>13s}")
    for name in LAYERS:
        row = shapes[name]
        print(f"{name:16s}" + "".join(f"{row[k]:12d}" for k in KINDS) + f"{sum(row.values()):13d}")
    print(f"{'placements':16s}" + "".join(f"{instances[k]:12d}" for k in KINDS))


if __name__ == "__main__":
    main()
