"""Stream a routed DEF to GDS with the cells' and macros' own layouts merged in.

Usage: gds_merge.py TOP DEF OUT_GDS --lef LEF... --gds GDS...
"""
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("top")
parser.add_argument("def_file")
parser.add_argument("out_gds")
parser.add_argument("--technology", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.technology)
options = technology.load_layout_options
lefdef = options.lefdef_config

# Absolute paths, since the technology's relative ones count from the DEF's folder
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(args.technology)), lefdef.map_file)
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
placed_cells = {cell.name for cell in layout.each_cell()}

# Cell and macro layouts replace the abstracts that the DEF's LEF made
library_cells = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())
for name in library_cells & placed_cells:
    if name != args.top:
        layout.cell(name).clear()
for path in args.gds:
    layout.read(path)

top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

# Every placed LEF macro needs its layout
macros = set()
for path in args.lef:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
missing = sorted(name for name in placed_cells & macros if name not in library_cells or layout.cell(name).is_empty())
if missing:
    sys.exit(f"gds_merge: no layout for {len(missing)} cells, for example {sorted(missing)[:5]}")

# Only the design's hierarchy goes out
for index in list(layout.top_cells()):
    if index.cell_index() != top.cell_index():
        layout.delete_cell_rec(index.cell_index())
layout.write(args.out_gds)
print(f"gds_merge: wrote {args.out_gds}, {len(list(top.called_cells()))} cells under {args.top}")
