import os
import re
import sys

import pya

# INPUTS
# Given by -rd: def_file, gds_file, tech_file, map_file, lef_files and cell_gds_files (lists apart by
# spaces), allow_empty (a regular expression for cells that have no layout of their own).
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = map_file
# The reader takes a relative LEF path from the DEF's folder, so every path is made absolute.
lefdef.lef_files = [os.path.abspath(name) for name in lef_files.split()]

# DESIGN
# Every cell and macro comes in as an empty placeholder, which the layouts below fill.
lefdef.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"gds: expected one top cell in {def_file}, found {len(top_cells)}")
top = top_cells[0]

# CELL LAYOUTS
# Read in order. A cell that an earlier file has filled is kept, so the standard cells inside a
# hardened block take the same layout as those of the top.
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for gds in cell_gds_files.split():
    layout.read(gds, merge_options)

# CHECKS
allowed = re.compile(allow_empty) if allow_empty else None
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (cell.is_empty() and not (allowed and allowed.fullmatch(cell.name))):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# OUTPUT
# Only the design's own hierarchy, without the unused cells of the libraries, and no time stamps, so that
# the same layout gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
save_options.select_cell(top.cell_index())
layout.write(gds_file, save_options)
print(f"gds: wrote {gds_file}, top cell {top.name}, {len(top.called_cells())} cells below it")
