#!/usr/bin/env python3
import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Merge the final DEF with the cell layouts into one GDS.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
# absolute LEF paths, since the technology's own count from the DEF's folder
options.lefdef_config.lef_files = [*args.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
placed = {layout.cell(index).name for index in top.each_child_cell()}

for gds in args.gds:
    layout.read(gds)

# cells that came from the cell libraries' layouts only
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.name not in placed and cell.parent_cells() == 0:
        cell.delete()

empty = []
for name in sorted(placed):
    cell = layout.cell(name)
    if cell.is_empty() or cell.is_ghost_cell():
        if not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty):
            empty.append(name)
if empty:
    print(f"cells without a layout: {' '.join(empty)}", file=sys.stderr)
    sys.exit(1)

layout.write(args.out)
print(f"wrote {args.out}: top {top.name}, {len(placed)} cell masters, {top.child_instances()} instances")
