import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
parser.add_argument("--gds", action="append", default=[], help="cell layouts, in order")
parser.add_argument("--allow-empty", default="", help="cells that may stay empty (abstract macros)")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# READ DEF
# LEF paths in the technology file count from the DEF's folder, so the LEFs are
# given here by absolute path, or the vias would be lost with a warning only.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"error: {args.def_file} holds no cell {args.top}")

# CELL LAYOUTS
# The cells that the DEF reader drew from LEF are emptied and then filled from
# the layouts. A later layout replaces a cell of the same name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.gds:
    layout.read(path, gds_options)

# Only the design's own tree goes out, without the libraries' unused cells.
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(args.top).copy_tree(layout.cell(args.top))

# CHECKS
errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for cell in output.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
for cell in output.top_cells():
    if cell.name != args.top:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1
if empty:
    print(f"note: left as abstracts: {' '.join(sorted(empty))}")

# Without timestamps the same layout streams to the same bytes, so that a
# level's sign-off still names the GDS that the level above merges.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
output.write(args.output, options)
box = output.top_cell().dbbox()
print(f"STREAM {args.output}: {output.cells()} cells, top {box.width():.3f} x {box.height():.3f} um, {errors} errors")
sys.exit(1 if errors else 0)
