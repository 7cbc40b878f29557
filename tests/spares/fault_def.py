#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_spares

INSET_UM = 2


def component_line(lines, name):
    pattern = re.compile(r"^\s*-\s+" + re.escape(name) + r"\s+(\S+)\s")
    found = [index for index, line in enumerate(lines) if pattern.match(line)]
    if len(found) != 1:
        raise SystemExit(f"fault_def: component {name} found {len(found)} times")
    if not lines[found[0]].rstrip().endswith(";"):
        raise SystemExit(f"fault_def: component {name} spans more than one line")
    return found[0]


def section(lines, key):
    start = next((index for index, line in enumerate(lines) if line.startswith(key + " ")), None)
    end = next((index for index, line in enumerate(lines) if line.strip() == "END " + key), None)
    if start is None or end is None:
        raise SystemExit(f"fault_def: no {key} section")
    return start, end


def relocate(lines, index, x, y):
    line, count = re.subn(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \)", lambda m: f"+ {m.group(1)} ( {x} {y} )",
                          lines[index])
    if count != 1:
        raise SystemExit(f"fault_def: no location in {lines[index].strip()}")
    lines[index] = line


def location(line):
    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
    if match is None:
        raise SystemExit(f"fault_def: no location in {line.strip()}")
    return int(match.group(1)), int(match.group(2))


def far_point(layout, cells, distance):
    """The point inside the die nearest to the wanted distance from every island, on a 1 um grid."""
    design = check_spares.Design(layout, cells, {})
    boxes = check_spares.island_boxes(design)
    if layout.die is None:
        raise SystemExit("fault_def: no DIEAREA")
    llx, lly, urx, ury = (int(value * design.scale) for value in layout.die)
    llx, lly, urx, ury = llx + INSET_UM, lly + INSET_UM, urx - INSET_UM, ury - INSET_UM
    best = None
    for x in range(llx, urx + 1):
        for y in range(lly, ury + 1):
            away, island = check_spares.nearest_island(boxes, float(x), float(y))
            if away >= distance and (best is None or away < best[0]):
                best = (away, x, y, island)
    if best is None:
        raise SystemExit(f"fault_def: no point of the die is {distance} um from every island")
    return best, design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--fault", required=True, choices=["move", "resize", "remove", "connect", "far"])
    parser.add_argument("--cell", help="victim; for far, a design cell, by default the first placed one")
    parser.add_argument("--dx", type=float, default=0.0, help="shift in um")
    parser.add_argument("--master", help="new master for resize")
    parser.add_argument("--pin", help="output pin for connect")
    parser.add_argument("--distance", type=float, default=40.0, help="distance from every island for far")
    parser.add_argument("--lef", nargs="*", default=[], help="cell and macro LEF files, for far")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.layout) as handle:
        lines = handle.readlines()
    units = int(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))

    if args.fault == "move":
        index = component_line(lines, args.cell)
        x, y = location(lines[index])
        relocate(lines, index, x + round(args.dx * units), y)
        print(f"moved {args.cell} by {args.dx:g} um in x")
    elif args.fault == "resize":
        index = component_line(lines, args.cell)
        old = re.match(r"^\s*-\s+\S+\s+(\S+)", lines[index]).group(1)
        lines[index] = lines[index].replace(f" {old} ", f" {args.master} ", 1)
        print(f"resized {args.cell} from {old} to {args.master}")
    elif args.fault == "remove":
        index = component_line(lines, args.cell)
        start, _ = section(lines, "COMPONENTS")
        count = int(lines[start].split()[1])
        lines[start] = f"COMPONENTS {count - 1} ;\n"
        del lines[index]
        start, end = section(lines, "NETS")
        pin = re.compile(r" \( " + re.escape(args.cell) + r" \S+ \)")
        cut = 0
        for number in range(start, end):
            lines[number], removed = pin.subn("", lines[number])
            cut += removed
        print(f"removed {args.cell} and {cut} of its net connections")
    elif args.fault == "connect":
        component_line(lines, args.cell)
        start, end = section(lines, "NETS")
        for number in range(start + 1, end):
            match = re.match(r"^(\s*-\s+(\S+))(\s)", lines[number])
            if match and not match.group(2).startswith("spare_"):
                lines[number] = match.group(1) + f" ( {args.cell} {args.pin} )" + lines[number][match.end(1):]
                print(f"connected {args.cell}/{args.pin} to net {check_spares.plain(match.group(2))}")
                break
        else:
            raise SystemExit("fault_def: no design net")
    else:
        layout = check_spares.read_def(args.layout)
        cells = check_spares.read_lef(args.lef)
        (away, x, y, island), design = far_point(layout, cells, args.distance)
        name = args.cell or next(name for name in design.standard
                                 if layout.components[name].status == "PLACED")
        width, height = design.size(name)
        raw = check_spares.plain(name)
        index = next((index for index, line in enumerate(lines)
                      if line.lstrip().startswith("- ") and check_spares.plain(line.split()[1]) == raw), None)
        if index is None:
            raise SystemExit(f"fault_def: component {name} not found")
        relocate(lines, index, round((x - width / 2) * units), round((y - height / 2) * units))
        print(f"placed {name} with its centre at ({x}, {y}) um, {away:.3f} um from island {island}, the nearest")

    with open(args.out, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    sys.exit(main())
