#!/usr/bin/env python3
"""List the windows that a sign-off DRC run checked, from its window GDS files.

The die is split into ceil(width / 10 um) columns and ceil(height / 10 um) rows.
A window's GDS keeps the shapes that reach into the window and a margin around
it, so the window is the tile under the middle of the clipped layers.
"""
import argparse
import glob
import math
import os
import re
import statistics
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
parser.add_argument("--width", type=float, required=True, help="die width, um")
parser.add_argument("--height", type=float, required=True, help="die height, um")
parser.add_argument("--pitch", type=float, default=10.0)
args = parser.parse_args()

columns = math.ceil(args.width / args.pitch)
rows = math.ceil(args.height / args.pitch)
tile_width = args.width / columns
tile_height = args.height / rows

union = set()
for run in args.runs:
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not files:
        sys.exit(f"error: no window GDS under {run}/drc")
    windows = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        xs, ys = [], []
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if region.count() < 100:
                continue
            box = region.bbox().to_dtype(layout.dbu)
            xs.append(box.center().x)
            ys.append(box.center().y)
        if not xs:
            sys.exit(f"error: {path} holds no dense layer")
        windows.add((int(statistics.median(xs) // tile_width), int(statistics.median(ys) // tile_height)))
    if len(windows) != len(files):
        sys.exit(f"error: {run}: {len(files)} files but {len(windows)} distinct windows")
    union |= windows
    cells = " ".join(f"{x},{y}" for x, y in sorted(windows))
    print(f"{os.path.basename(run.rstrip('/'))}: {len(windows)} windows (column,row): {cells}")
print(f"union: {len(union)} distinct windows of {columns * rows}")
