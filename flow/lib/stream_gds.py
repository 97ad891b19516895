import os
import re
import sys

import pya

# Variables from klayout -rd: design, def_file, tech_file, lef_files,
# gds_files, out_file and allow_empty (a pattern, may be empty).

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options

# The technology's LEF path is relative to the DEF's folder, so the LEFs
# are given with full paths to keep the signal vias wherever the DEF is.
# A LEF that is not found is skipped with a warning, and a mirrored macro
# without its LEF then lands a macro's height off its place, so every path
# must exist.
missing = [path for path in lef_files.split() + gds_files.split() if not os.path.isfile(path)]
if missing:
    sys.exit(f"stream_gds: missing {' '.join(missing)}")
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
options.lefdef_config.read_lef_with_def = False

# ROUTED DESIGN
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream_gds: no cell {design} in {def_file}")

# The DEF reader makes each cell from its LEF abstract. Those are emptied
# and filled from the cell GDS, while the vias that the DEF uses stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# TOP CELL ALONE
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

errors = 0
empty_allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index():
        continue
    if cell.is_empty() and not (empty_allowed and empty_allowed.match(cell.name)):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed in {design}")
        errors += 1
if errors:
    sys.exit(f"stream_gds: {errors} errors, {out_file} not written")

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
result.write(out_file, save_options)
cells = sum(1 for _ in result.each_cell())
print(f"stream_gds: {out_file} with {cells} cells under {design}")
