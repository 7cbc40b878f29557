#!/usr/bin/env python3
"""Compare the stock DRC markers of two sign-off runs by rule and by window."""
import argparse
import collections
import os
import statistics
import sys

import klayout.db as db

from drc_windows import tile_size, window_files, window_tile

VIA_LAYERS = {"V7": (75, 0), "V8": (85, 0)}
VIA_RULE = "V7.M8.AUX.2"
DIE_LAYERS = {"V5": (55, 0), "V7": (75, 0), "M8": (80, 0), "V8": (85, 0)}


def read_violations(run, tile_width, tile_height):
    path = os.path.join(run, "drc", "violations.txt")
    if not os.path.exists(path):
        sys.exit(f"error: {path} is missing")
    markers = collections.defaultdict(collections.Counter)
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            try:
                rule, left, bottom, right, top = line.split()
                x = (float(left) + float(right)) / 2
                y = (float(bottom) + float(top)) / 2
            except ValueError:
                sys.exit(f"error: {path}:{number}: not a rule and a box: {line.rstrip()}")
            markers[int(x // tile_width), int(y // tile_height)][rule] += 1
    return markers


def count_vias(layout, layer, tile, tile_width, tile_height):
    index = layout.find_layer(*layer)
    if index is None:
        return 0
    count = 0
    for polygon in db.Region(layout.top_cell().begin_shapes_rec(index)).each():
        centre = polygon.bbox().to_dtype(layout.dbu).center()
        count += (int(centre.x // tile_width), int(centre.y // tile_height)) == tile
    return count


def count_die(path):
    if not os.path.exists(path):
        sys.exit(f"error: {path} is missing")
    layout = db.Layout()
    layout.read(path)
    counts = {}
    for name, layer in DIE_LAYERS.items():
        index = layout.find_layer(*layer)
        if index is None:
            sys.exit(f"error: {path} has no {name} layer {layer[0]}/{layer[1]}")
        shapes = layout.top_cell().begin_shapes_rec(index)
        counts[name] = 0
        while not shapes.at_end():
            counts[name] += 1
            shapes.next()
    return counts


def read_run(run, tile_width, tile_height):
    markers = read_violations(run, tile_width, tile_height)
    windows = {}
    for path in window_files(run):
        layout = db.Layout()
        layout.read(path)
        tile = window_tile(layout, tile_width, tile_height, path)
        if tile in windows:
            sys.exit(f"error: {path} names tile {tile} a second time")
        vias = {name: count_vias(layout, layer, tile, tile_width, tile_height)
                for name, layer in VIA_LAYERS.items()}
        windows[tile] = (markers.get(tile, collections.Counter()), vias)

    # markers of the windows' margins fall in tiles outside the draw
    total = sum(sum(counts.values()) for counts in markers.values())
    inside = sum(sum(counts.values()) for tile, counts in markers.items() if tile in windows)
    print(f"{run}: {total:,} markers, {inside:,} inside the {len(windows)} windows' own tiles")
    return windows, sum(markers.values(), collections.Counter())


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        return " ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def rule_table(labels, old, new):
    rules = sorted(set(old) | set(new), key=lambda rule: (-new[rule], -old[rule], rule))
    rows = [[rule, f"{old[rule]:,}", f"{new[rule]:,}", f"{new[rule] - old[rule]:+,}"] for rule in rules]
    rows.append(["total", f"{sum(old.values()):,}", f"{sum(new.values()):,}",
                 f"{sum(new.values()) - sum(old.values()):+,}"])
    return table(["Rule", labels[0], labels[1], "Difference"], rows)


def tiles(names):
    return " ".join(f"{x},{y}" for x, y in sorted(names))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="sign-off output folder of the older release")
    parser.add_argument("new", help="sign-off output folder of the newer release")
    parser.add_argument("--gds", nargs=2, metavar=("OLD", "NEW"), help="final layouts, for shapes on the die")
    parser.add_argument("--labels", nargs=2, default=["old", "new"])
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    args = parser.parse_args()

    _, _, tile_width, tile_height = tile_size(args.width, args.height)
    old, old_total = read_run(args.old, tile_width, tile_height)
    new, new_total = read_run(args.new, tile_width, tile_height)

    print("\nWhole draws, markers by rule:\n")
    print(rule_table(args.labels, old_total, new_total))

    # shared windows
    shared = sorted(set(old) & set(new))
    print(f"\n{len(shared)} windows in both draws; only in {args.labels[0]}: {tiles(set(old) - set(new))}; "
          f"only in {args.labels[1]}: {tiles(set(new) - set(old))}\n")
    print("Shared windows, markers by rule:\n")
    print(rule_table(args.labels, sum((old[tile][0] for tile in shared), collections.Counter()),
                     sum((new[tile][0] for tile in shared), collections.Counter())))

    # via shapes against the via rule
    rows = []
    for label, windows in zip(args.labels, (old, new)):
        markers = [windows[tile][0][VIA_RULE] for tile in shared]
        v7 = [windows[tile][1]["V7"] for tile in shared]
        v8 = [windows[tile][1]["V8"] for tile in shared]
        equal = sum(marker == via for marker, via in zip(markers, v7))
        rows.append([label, f"{sum(v7):,}", f"{sum(markers):,}", f"{equal} of {len(shared)}", f"{sum(v8):,}"])
    print("\nShared windows, V7 and V8 shapes:\n")
    print(table(["Release", "V7 shapes", VIA_RULE, "Windows equal", "V8 shapes"], rows))

    ratios = [new[tile][0][VIA_RULE] / old[tile][0][VIA_RULE] for tile in shared if old[tile][0][VIA_RULE]]
    if ratios:
        print(f"\n{VIA_RULE} per window, {args.labels[1]} over {args.labels[0]} ({len(ratios)} windows): "
              f"min {min(ratios):.2f}, median {statistics.median(ratios):.2f}, max {max(ratios):.2f}")
    others = [sum(new[tile][0].values()) - new[tile][0][VIA_RULE]
              - sum(old[tile][0].values()) + old[tile][0][VIA_RULE] for tile in shared]
    print(f"other rules per shared window, {args.labels[1]} less {args.labels[0]}: "
          f"min {min(others):+,}, median {statistics.median(others):+,}, max {max(others):+,}")

    if args.gds:
        counts = [count_die(path) for path in args.gds]
        rows = [[name, f"{counts[0][name]:,}", f"{counts[1][name]:,}", f"{counts[1][name] - counts[0][name]:+,}"]
                for name in DIE_LAYERS]
        print("\nWhole die, shapes by layer:\n")
        print(table(["Layer", args.labels[0], args.labels[1], "Difference"], rows))


if __name__ == "__main__":
    main()
