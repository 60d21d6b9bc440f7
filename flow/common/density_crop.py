#!/usr/bin/env python3
"""Variants of a level's GDS, or of one box of it, for timing the kit's density deck on each kind of shape.

Writes one GDS file for each variant asked for. A crop has the box as its prBoundary (189/0), which
the deck takes as the chip area, and its top cell is named 'crop'.
  full.gds       everything (in the box)
  nofill.gds     without the fill shapes (datatype 22)
  nodecap.gds    without decap and filler cells
  nosram.gds     without the kit's SRAMs
  decap2fill.gds each decap cell swapped for filler cells of its width (sg13g2_decap_8 for fill_4, fill_2
                 and fill_1; sg13g2_decap_4 for fill_4), taken from the kit's cell GDS

    $PYTHON_EXE flow/common/density_crop.py GDS OUTDIR [--box X1 Y1 X2 Y2] [--variants full,nofill,...] [--top NAME]
"""
import argparse
import os
import re

import klayout.db as kdb

PR_BOUNDARY = (189, 0)
FILL_DATATYPE = 22


KIT_CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")


def crop(src, top_name, box):
    layout = kdb.Layout()
    layout.read(src)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if box is None:
        return layout, top
    clip_index = layout.clip(top.cell_index(), box)
    clip = layout.cell(clip_index)
    # Keep only the clip and what it calls.
    keep = set(clip.called_cells()) | {clip_index}
    for ci in [c.cell_index() for c in layout.each_cell()]:
        if ci not in keep:
            layout.delete_cell(ci)
    clip.name = "crop"
    pr = layout.layer(*PR_BOUNDARY)
    clip.shapes(pr).clear()
    clip.shapes(pr).insert(kdb.DBox(box))
    return layout, clip


def drop_instances(layout, pattern):
    """Deletes every instance of the cells whose names match pattern, at every level."""
    rx = re.compile(pattern)
    targets = {c.cell_index() for c in layout.each_cell() if rx.match(c.name)}
    dropped = 0
    for cell in layout.each_cell():
        doomed = [inst for inst in cell.each_inst() if inst.cell_index in targets]
        for inst in doomed:
            dropped += inst.size()
            inst.delete()
    layout.cleanup()
    return dropped


def kit_cell(layout, name):
    """The cell NAME in layout, copied from the kit's cell GDS where the layout lacks it."""
    cell = layout.cell(name)
    if cell is not None:
        return cell
    kit = kdb.Layout()
    kit.read(KIT_CELLS)
    cell = layout.create_cell(name)
    cell.copy_tree(kit.cell(name))
    return cell


def decap_to_fill(layout):
    """Swaps each decap instance for a cell of filler cells that spans the same sites."""
    swaps = {"sg13g2_decap_8": [("sg13g2_fill_4", 0.0), ("sg13g2_fill_2", 1.92), ("sg13g2_fill_1", 2.88)],
             "sg13g2_decap_4": [("sg13g2_fill_4", 0.0)]}
    swapped = 0
    for decap, parts in swaps.items():
        old = layout.cell(decap)
        if old is None:
            continue
        new = layout.create_cell(decap + "_as_fill")
        for name, x in parts:
            new.insert(kdb.DCellInstArray(kit_cell(layout, name).cell_index(), kdb.DTrans(x, 0.0)))
        for cell in layout.each_cell():
            for inst in [i for i in cell.each_inst() if i.cell_index == old.cell_index()]:
                swapped += inst.size()
                inst.cell_index = new.cell_index()
    layout.cleanup()
    return swapped


def drop_fill(layout):
    dropped = 0
    for li in layout.layer_indexes():
        info = layout.get_info(li)
        if info.datatype == FILL_DATATYPE:
            for cell in layout.each_cell():
                dropped += cell.shapes(li).size()
                cell.shapes(li).clear()
    return dropped


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("gds")
    ap.add_argument("outdir")
    ap.add_argument("--box", nargs=4, type=float)
    ap.add_argument("--variants", default="full,nofill,nodecap,nosram")
    ap.add_argument("--top")
    args = ap.parse_args()
    box = kdb.DBox(*args.box) if args.box else None
    os.makedirs(args.outdir, exist_ok=True)

    variants = {
        "full": None,
        "nofill": drop_fill,
        "nodecap": lambda l: drop_instances(l, r"sg13g2_(decap|fill)_"),
        "nosram": lambda l: drop_instances(l, r"RM_IHPSG13_"),
        "decap2fill": decap_to_fill,
    }
    for name in args.variants.split(","):
        edit = variants[name]
        layout, clip = crop(args.gds, args.top, box)
        dropped = edit(layout) if edit else 0
        out = os.path.join(args.outdir, name + ".gds")
        layout.write(out)
        print(f"{name}: {out}, {dropped} dropped")


if __name__ == "__main__":
    main()
