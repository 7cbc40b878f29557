#!/usr/bin/env python3
"""Hold slack of each endpoint with the flow's parasitics against sign-off's, by endpoint class.

Each session is the output of scripts/hold_paths.tcl (PREFIX.ends.tsv and PREFIX.crossing.tsv).
"""
import argparse
import math
import re
import statistics
import sys

MACRO = re.compile(r"\.u_macro/")
CLOCK_GATE = re.compile(r"\.u_icg/ENA$")

CLASSES = (
    ("macro", "macro input"),
    ("scan", "scan SI"),
    ("crossing", "crossing pclk to clk"),
    ("clock_gate", "clock gate enable"),
    ("register", "other register D"),
    ("port", "output port"),
    ("other", "any other endpoint"),
)


class InputError(Exception):
    pass


def read_rows(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise InputError(f"{path}:{number}: cannot parse: {line.rstrip()!r}")
            end, slack, start = fields
            try:
                rows[end] = (float(slack), start)
            except ValueError:
                raise InputError(f"{path}:{number}: slack is not a number: {slack!r}")
    return rows


def endpoint_class(end):
    if "/" not in end:
        return "port"
    if MACRO.search(end):
        return "macro"
    if end.endswith("/SI"):
        return "scan"
    if CLOCK_GATE.search(end):
        return "clock_gate"
    if end.endswith("/D"):
        return "register"
    return "other"


def session(prefix):
    ends = read_rows(prefix + ".ends.tsv")
    crossing = read_rows(prefix + ".crossing.tsv")
    entries = {}
    for end, (slack, start) in crossing.items():
        entries[("crossing", end)] = (slack, start)
    for end, (slack, start) in ends.items():
        if end in crossing and crossing[end][1] == start:
            continue
        entries[(endpoint_class(end), end)] = (slack, start)
    return entries


def read_reference(path):
    # sign-off's own facts: slack min CHECK PORT SLACK_NS END START
    slacks = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\tmin\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise InputError(f"{path}:{number}: cannot parse: {line.rstrip()!r}")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise InputError(f"{path}:{number}: slack is not a number: {fields[4]!r}")
            end = fields[5]
            slacks[end] = min(slack, slacks.get(end, math.inf))
    if not slacks:
        raise InputError(f"{path}: no hold slack found")
    return slacks


def round_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", nargs=3, action="append", required=True, metavar=("MODE", "FLOW", "SIGNOFF"),
                        help="a mode and the prefixes of its sessions with the flow's and sign-off's parasitics")
    parser.add_argument("--reference", nargs=2, action="append", default=[], metavar=("MODE", "FACTS"),
                        help="sign-off's own timing facts of a mode")
    parser.add_argument("--window", type=float, default=30.0)
    parser.add_argument("--target", type=float, default=6.3)
    parser.add_argument("--step", type=float, default=0.5)
    parser.add_argument("--details")
    args = parser.parse_args()

    try:
        pairs = []
        outside = 0
        compared = {}
        for mode, flow_prefix, signoff_prefix in args.mode:
            flow = session(flow_prefix)
            signoff = session(signoff_prefix)
            compared[mode] = signoff
            for key in sorted(set(flow) | set(signoff)):
                if key not in flow or key not in signoff:
                    outside += 1
                    continue
                pairs.append((mode, key[0], key[1], flow[key][0], signoff[key][0]))
        references = {mode: read_reference(path) for mode, path in args.reference}
    except InputError as error:
        print(f"hold_difference: {error}", file=sys.stderr)
        return 1

    if args.details:
        with open(args.details, "w") as handle:
            handle.write("# mode\tclass\tendpoint\tflow\tsignoff\tdifference\n")
            for mode, name, end, flow_slack, signoff_slack in pairs:
                handle.write(f"{mode}\t{name}\t{end}\t{flow_slack:.3f}\t{signoff_slack:.3f}\t"
                             f"{signoff_slack - flow_slack:.3f}\n")

    # A class without an endpoint under the window is judged on all its endpoints in both sessions.
    print(f"hold slack by endpoint class, difference sign-off minus flow (ps), over the endpoints under "
          f"{args.window:g} ps with either parasitics")
    print(f"{'class':22} {'under':>7} {'compared':>8} {'most negative':>13} {'mean':>7} {'largest':>8} "
          f"{'margin':>7}  worst endpoint with sign-off's parasitics (flow, sign-off)")
    for name, label in CLASSES:
        rows = [row for row in pairs if row[1] == name]
        near = [row for row in rows if min(row[3], row[4]) < args.window]
        if not rows:
            print(f"{label:22} {0:>7} {0:>8}")
            continue
        basis = near or rows
        differences = [row[4] - row[3] for row in basis]
        worst = min(basis, key=lambda row: row[4])
        margin = round_up(args.target + max(0.0, -min(differences)), args.step)
        print(f"{label:22} {len(near):>7} {len(basis):>8} {min(differences):>13.2f} "
              f"{statistics.mean(differences):>7.2f} {max(differences):>8.2f} {margin:>7.1f}  "
              f"{worst[0]} {worst[2]} ({worst[3]:.2f}, {worst[4]:.2f})")
    if outside:
        print(f"endpoints in one session's list alone, not compared: {outside}")

    # this timer with sign-off's parasitics against sign-off's own reports
    for mode, reference in references.items():
        if mode not in compared:
            print(f"hold_difference: no sessions of mode {mode} for its reference", file=sys.stderr)
            return 1
        ours = {}
        for (name, end), (slack, start) in compared[mode].items():
            ours[end] = min(slack, ours.get(end, math.inf))
        common = [end for end in ours if end in reference and min(ours[end], reference[end]) < args.window]
        if not common:
            print(f"hold_difference: no endpoint of mode {mode} in both this session and sign-off's reports",
                  file=sys.stderr)
            return 1
        gaps = [reference[end] - ours[end] for end in common]
        worst_ours = min(ours, key=ours.get)
        worst_reference = min(reference, key=reference.get)
        print(f"{mode}: sign-off's reports against this timer on sign-off's parasitics, {len(common)} endpoints "
              f"under {args.window:g} ps: difference {min(gaps):.2f} to {max(gaps):.2f} ps, "
              f"mean {statistics.mean(gaps):.2f} ps")
        print(f"{mode}: worst in sign-off's reports {worst_reference} {reference[worst_reference]:.2f} ps, "
              f"worst here {worst_ours} {ours[worst_ours]:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
