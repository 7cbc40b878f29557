#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

MACROS = ("fakeram7_128x64", "fakeram_32x46")
FLAVOURS = ("R", "L", "SL")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SLVT_LIMIT = 35.0

# rules the approved list itself must satisfy
BANNED_GATES = ("AOI222", "AOI322", "AOI332", "AOI333", "OAI222", "OAI322", "OAI332", "OAI333")


def banned(cell):
    if "xp33" in cell or cell.endswith("_SRAM"):
        return True
    match = re.match(r"([A-Z0-9]+?)(x|_ASAP7)", cell)
    return match is not None and match.group(1) in BANNED_GATES


def flavour(cell):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
    return match.group(1) if match else None


def read_list(path):
    if not os.path.isfile(path):
        raise netlist.ParseError(f"approved list {path} not found (make libs writes it)")
    with open(path) as handle:
        cells = [line.strip() for line in handle if line.strip()]
    if not cells:
        raise netlist.ParseError(f"approved list {path} is empty")
    wrong = [cell for cell in cells if banned(cell)]
    if wrong:
        raise netlist.ParseError(f"approved list {path} holds banned cells: {', '.join(wrong[:5])}")
    return set(cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--list", default="build/lib/approved_cells.txt")
    parser.add_argument("--top")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT)
    args = parser.parse_args()

    try:
        approved = read_list(args.list)
    except (netlist.ParseError, OSError, UnicodeDecodeError) as error:
        print(f"check_cells: {error}")
        print("check_cells: FAIL")
        return 1

    try:
        if not os.path.isfile(args.netlist):
            raise netlist.ParseError("file not found")
        modules = netlist.read_netlist(args.netlist)
        top = netlist.find_top(modules, args.top)
        counts, names = netlist.leaf_counts(modules, top)
    except (netlist.ParseError, OSError, UnicodeDecodeError) as error:
        print(f"check_cells: cannot read {args.netlist}: {error}")
        print("check_cells: FAIL")
        return 1

    per_flavour = dict.fromkeys(FLAVOURS, 0)
    macros = 0
    physical = 0
    other = 0
    off_list = {}
    for cell, count in sorted(counts.items()):
        kind = flavour(cell)
        if cell in MACROS:
            macros += count
        elif PHYSICAL.match(cell):
            physical += count
        elif kind in per_flavour:
            per_flavour[kind] += count
        else:
            other += count
        if cell not in approved and cell not in MACROS:
            off_list[cell] = count

    logic = sum(per_flavour.values()) + other
    print(f"netlist {args.netlist}, top {top.name}")
    print(f"{'flavour':<10}{'instances':>10}")
    for kind in FLAVOURS:
        print(f"{kind:<10}{per_flavour[kind]:>10}")
    print(f"{'macro':<10}{macros:>10}")
    print(f"{'physical':<10}{physical:>10}")
    print(f"{'other':<10}{other:>10}")
    print(f"{'off list':<10}{sum(off_list.values()):>10}")

    failures = []
    if logic == 0:
        failures.append("no standard-cell instance found")
    share = 100.0 * per_flavour["SL"] / logic if logic else 0.0
    print(f"SLVT share {share:.2f}% of {logic} standard cells (limit {args.slvt_limit:g}%)")
    if share > args.slvt_limit:
        failures.append(f"SLVT share {share:.2f}% above {args.slvt_limit:g}%")
    for cell, count in off_list.items():
        examples = ", ".join(names[cell][:3])
        failures.append(f"{cell} off the approved list: {count} x ({examples})")

    for failure in failures:
        print(f"error: {failure}")
    print(f"check_cells: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
