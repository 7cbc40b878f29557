#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

CORNERS = ["SS", "TT", "FF"]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUPS = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SEQ": "220123",
    "SIMPLE": "211120",
}
LEF_RELEASE = "220121a"

# three-term complex gates removed by the yield rules
BANNED_GATES = ("AOI222", "AOI322", "AOI332", "AOI333",
                "OAI222", "OAI322", "OAI332", "OAI333")


def banned(name):
    if "xp33" in name:
        return True
    base = re.match(r"[A-Z0-9]+?(?=x|$)", name)
    return base is not None and base.group(0) in BANNED_GATES


def liberty_name(group, vt, corner):
    return f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{GROUPS[group]}.lib"


def lef_name(flavour):
    return f"asap7sc7p5t_28_{flavour}_1x_{LEF_RELEASE}.lef"


def expected_liberty():
    return [liberty_name(group, vt, corner)
            for corner in CORNERS
            for vt in FLAVOURS.values()
            for group in GROUPS]


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def find_kit_file(folder, name):
    for candidate in (name, name + ".gz"):
        path = os.path.join(folder, candidate)
        if os.path.isfile(path):
            return path
    return None


def liberty_cells(text):
    """Yield (name, start, end) of every cell group, by brace depth."""
    token = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', flags=re.DOTALL)
    header = re.compile(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
    depth = 0
    cell_start = None
    cell_name = None
    for match in token.finditer(text):
        char = match.group(0)
        if char == "{":
            if depth == 1:
                line_start = text.rfind("\n", 0, match.start()) + 1
                found = header.fullmatch(text, line_start, match.end())
                if found:
                    cell_start = line_start
                    cell_name = found.group(1)
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 1 and cell_start is not None:
                end = text.find("\n", match.end())
                end = len(text) if end < 0 else end + 1
                yield cell_name, cell_start, end
                cell_start = None
    if depth != 0:
        raise ValueError("unbalanced braces")


def reduce_liberty(text):
    kept = []
    dropped = []
    pieces = []
    last = 0
    for name, start, end in liberty_cells(text):
        if banned(name):
            pieces.append(text[last:start])
            last = end
            dropped.append(name)
        else:
            kept.append(name)
    pieces.append(text[last:])
    return "".join(pieces), kept, dropped


def lef_macros(text):
    return re.findall(r"^MACRO\s+(\S+)", text, flags=re.MULTILINE)


def reduce_lef(text):
    dropped = []

    def drop(match):
        if banned(match.group(1)):
            dropped.append(match.group(1))
            return ""
        return match.group(0)

    block = re.compile(r"^MACRO\s+(\S+)\s*\n.*?^END\s+\1\s*\n",
                       flags=re.MULTILINE | re.DOTALL)
    reduced = block.sub(drop, text)
    return reduced, lef_macros(reduced), dropped


def derive(kit, out):
    lib_dir = os.path.join(kit, "lib", "NLDM")
    lef_dir = os.path.join(kit, "lef")
    os.makedirs(out, exist_ok=True)
    approved = set()
    removed = set()
    missing = []

    for name in expected_liberty():
        source = find_kit_file(lib_dir, name)
        if source is None:
            missing.append(name)
            continue
        text, kept, dropped = reduce_liberty(read_text(source))
        if not kept:
            missing.append(name + " (no cells)")
            continue
        with open(os.path.join(out, name), "w") as handle:
            handle.write(text)
        approved.update(kept)
        removed.update(dropped)

    for flavour in FLAVOURS:
        name = lef_name(flavour)
        source = find_kit_file(lef_dir, name)
        if source is None:
            missing.append(name)
            continue
        text, kept, dropped = reduce_lef(read_text(source))
        with open(os.path.join(out, name), "w") as handle:
            handle.write(text)
        approved.update(kept)
        removed.update(dropped)

    if missing:
        for name in missing:
            print(f"error: kit library missing: {name}", file=sys.stderr)
        return 1

    with open(os.path.join(out, "approved_cells.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(approved)))
    with open(os.path.join(out, "removed_cells.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(removed)))
    print(f"derived {len(expected_liberty())} Liberty and {len(FLAVOURS)} LEF "
          f"files: {len(approved)} cells kept, {len(removed)} removed")
    return check(out)


def check(out):
    errors = []
    lists = {}

    for name in expected_liberty():
        path = os.path.join(out, name)
        if not os.path.isfile(path):
            errors.append(f"library missing: {name}")
            continue
        cells = re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", read_text(path), flags=re.MULTILINE)
        if not cells:
            errors.append(f"no cells in {name}")
        errors += [f"banned cell {cell} in {name}" for cell in cells if banned(cell)]
        flavour = name.split("_")[2]
        lists.setdefault(flavour, set()).update(cells)

    for flavour in FLAVOURS:
        name = lef_name(flavour)
        path = os.path.join(out, name)
        if not os.path.isfile(path):
            errors.append(f"LEF missing: {name}")
            continue
        macros = lef_macros(read_text(path))
        errors += [f"banned macro {macro} in {name}" for macro in macros if banned(macro)]
        suffix = "_" + flavour
        logic = lists.get(FLAVOURS[flavour], set())
        errors += [f"{cell} has Liberty but no LEF in {name}"
                   for cell in sorted(logic - set(macros)) if cell.endswith(suffix)]

    listing = os.path.join(out, "approved_cells.txt")
    if not os.path.isfile(listing):
        errors.append("approved_cells.txt missing")
    else:
        with open(listing) as handle:
            names = handle.read().split()
        errors += [f"banned cell {name} in approved_cells.txt" for name in names if banned(name)]
        errors += [f"{name} absent from approved_cells.txt"
                   for flavour in lists.values() for name in sorted(flavour - set(names))]

    for error in errors:
        print(f"error: {error}", file=sys.stderr)
    if errors:
        print(f"library check FAILED ({len(errors)} errors)", file=sys.stderr)
        return 1
    print("library check passed: no banned cell, every library present")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--out", default="build/lib")
    parser.add_argument("--check", metavar="DIR")
    args = parser.parse_args()
    if args.check:
        return check(args.check)
    return derive(args.kit, args.out)


if __name__ == "__main__":
    sys.exit(main())
