import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Merge a routed DEF with the cell layouts into one GDS file.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, for its LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout (black boxes)")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF
# Cells come in as empty placeholders, so that their drawn layouts can be
# merged in by name. The LEF paths are given in full, because the technology
# file names them relative to the DEF's folder and vias go missing otherwise.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
design = layout.top_cell()

# CELL LAYOUTS
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in args.cells:
    layout.read(path, merge)

for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# EMPTY CELLS
allowed = re.compile(args.allow_empty)
empty = []
for index in design.called_cells():
    cell = layout.cell(index)
    if cell.bbox().empty() and not allowed.search(cell.name):
        empty.append(cell.name)
if empty:
    sys.exit("cells without a layout: " + " ".join(sorted(empty)))

# No time stamps, so that the same layout gives the same file.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
print(f"wrote {args.out}: top cell {design.name}, {len(list(design.called_cells()))} cells, "
      f"{design.child_instances()} instances")
