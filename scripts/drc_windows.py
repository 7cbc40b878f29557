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


def tile_size(width, height, pitch=10.0):
    columns = math.ceil(width / pitch)
    rows = math.ceil(height / pitch)
    return columns, rows, width / columns, height / rows


def window_files(run):
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not files:
        sys.exit(f"error: no window GDS under {run}/drc")
    return files


def window_tile(layout, tile_width, tile_height, path):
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
    return int(statistics.median(xs) // tile_width), int(statistics.median(ys) // tile_height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--pitch", type=float, default=10.0)
    args = parser.parse_args()

    columns, rows, tile_width, tile_height = tile_size(args.width, args.height, args.pitch)

    union = set()
    for run in args.runs:
        files = window_files(run)
        windows = set()
        for path in files:
            layout = db.Layout()
            layout.read(path)
            windows.add(window_tile(layout, tile_width, tile_height, path))
        if len(windows) != len(files):
            sys.exit(f"error: {run}: {len(files)} files but {len(windows)} distinct windows")
        union |= windows
        cells = " ".join(f"{x},{y}" for x, y in sorted(windows))
        print(f"{os.path.basename(run.rstrip('/'))}: {len(windows)} windows (column,row): {cells}")
    print(f"union: {len(union)} distinct windows of {columns * rows}")


if __name__ == "__main__":
    main()
