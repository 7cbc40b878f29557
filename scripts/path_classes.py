#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

SCAN_PORTS = re.compile(r"^(scan_in|scan_out|scan_en|test_mode)\b")
MACRO = re.compile(r"\.u_macro/")
CLOCK_GATE = re.compile(r"\.u_icg/ENA$")


def is_port(name):
    return "/" not in name


# class, description, rule on (endpoint, startpoint, launch clock, capture clock, role)
# The first rule that matches takes the endpoint.
CLASSES = (
    ("scan", "scan paths (scan ports, SI and SE pins)",
     lambda end, start, launch, capture, role: end.endswith(("/SI", "/SE"))
     or bool(SCAN_PORTS.match(start)) or bool(SCAN_PORTS.match(end))),
    ("reset", "recovery and removal checks",
     lambda end, start, launch, capture, role: role in ("recovery", "removal")),
    ("crossing", "clk to pclk and back",
     lambda end, start, launch, capture, role: launch != capture),
    ("port", "a port is start or end",
     lambda end, start, launch, capture, role: is_port(start) or is_port(end)),
    ("macro_out", "from a macro output",
     lambda end, start, launch, capture, role: bool(MACRO.search(start))),
    ("macro_in", "into a macro input",
     lambda end, start, launch, capture, role: bool(MACRO.search(end))),
    ("clock_gate", "into a clock gate enable",
     lambda end, start, launch, capture, role: bool(CLOCK_GATE.search(end))),
    ("replicator_index", "replicator layer into the address unit index",
     lambda end, start, launch, capture, role: start.startswith("u_replicator.") and ".u_addr_unit." in end),
    ("address_add", "address unit index into the line address",
     lambda end, start, launch, capture, role: ".u_addr_unit.index" in start and ".u_addr_unit.out_" in end),
    ("combine_flags", "combine rows into the tile store flags",
     lambda end, start, launch, capture, role: ".u_combine." in start and ".u_tile_store.slot_" in end),
    ("queue_flags", "eviction queue head into the tile store flags",
     lambda end, start, launch, capture, role: ".u_evict_queue." in start and ".u_tile_store.slot_" in end),
    ("fifo_combine", "input FIFO select into the combine decision",
     lambda end, start, launch, capture, role: ".u_fifo." in start and ".u_combine." in end),
    ("register_pitch", "layer registers into the address unit index",
     lambda end, start, launch, capture, role: start.startswith("u_regs.") and ".u_addr_unit." in end),
)

LINE = re.compile(r"^(setup|hold)\t(-?\d+(?:\.\d+)?)\t(\S+)\t(\S+)\t(\S+)\t(\S+)\t([a-z ]+)$")


def pattern(name):
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"\$[^/]*", "", name)
    return re.sub(r"/(QN?|CLK)$", "", name)


def read_endpoints(path):
    endpoints = []
    header = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                header = header or line[1:].strip()
                continue
            match = LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: cannot parse: {line!r}")
            side, slack, end, start, launch, capture, role = match.groups()
            endpoints.append({"side": side, "slack": float(slack), "end": end, "start": start,
                              "launch": launch, "capture": capture, "role": role})
    return header, endpoints


def classify(endpoint):
    for name, _, rule in CLASSES:
        if rule(endpoint["end"], endpoint["start"], endpoint["launch"], endpoint["capture"], endpoint["role"]):
            return name
    return "unclassified"


# full path reports, keyed by endpoint pin
def read_paths(path):
    paths = {}
    with open(path) as handle:
        text = handle.read()
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        kind = re.search(r"^Path Type: (max|min)", block, re.M)
        arrival = block.find("data arrival time")
        if kind is None or arrival < 0:
            raise ValueError(f"{path}: a path report without type or arrival time")
        data = [line for line in block[:arrival].splitlines() if re.search(r" [\^v] \S+", line)]
        if not data:
            raise ValueError(f"{path}: a path report without pins")
        end_pin = re.search(r" [\^v] (\S+)", data[-1]).group(1)
        side = "setup" if kind.group(1) == "max" else "hold"
        paths[(side, end_pin)] = block.rstrip()
    return paths


STAGE = re.compile(r"^\s*(?:(\d+)\s+)?(?:([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) ([\^v]) (\S+) \((\S+)\)")


def stages(block, start_pin):
    # data path of a report, from the launching pin to the endpoint
    rows = []
    started = False
    launch_clock = None
    start_instance = start_pin.rsplit("/", 1)[0]
    for line in block.splitlines():
        if "data arrival time" in line:
            break
        match = STAGE.match(line)
        if not match:
            continue
        fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
        if not started and pin.startswith(start_instance + "/") and pin != start_pin:
            launch_clock = float(time)
            continue
        if pin == start_pin:
            started = True
        if started:
            rows.append({"pin": pin, "cell": cell, "delay": float(delay), "time": float(time),
                         "slew": float(slew), "fanout": int(fanout) if fanout else None})
    return launch_clock, rows


def summary(block, start_pin):
    launch_clock, rows = stages(block, start_pin)
    if not rows:
        return None
    cells = [row for row in rows if row["fanout"] is not None]
    wires = sum(row["delay"] for row in rows if row["fanout"] is None)
    crpr = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism", block)
    largest = sorted(cells, key=lambda row: -row["delay"])[:3]
    return {
        "launch_clock": launch_clock,
        "clock_to_q": cells[0]["delay"] if cells else 0.0,
        "cells": len(cells),
        "wires": wires,
        "data": rows[-1]["time"] - (launch_clock or 0.0),
        "largest": largest,
        "crpr": float(crpr.group(1)) if crpr else 0.0,
    }


ESSENTIAL = re.compile(r"^(Startpoint|Endpoint|Fanout)|data arrival|slack \(|uncertainty|pessimism|"
                       r"library (setup|hold)|clock (clk|pclk) \(|u_icg/GCLK|/CLK \(")


def trimmed(block, start_pin, end_pin):
    # header, the launching clock pin, the cells of the data path and the capture side's figures
    out = []
    inside = False
    start_instance = start_pin.rsplit("/", 1)[0]
    for line in block.splitlines():
        match = STAGE.match(line)
        if match and match.group(7).startswith(start_instance + "/"):
            inside = True
        if "data arrival time" in line:
            inside = False
        if inside and match and (match.group(1) or match.group(7) == end_pin):
            out.append(line)
        elif ESSENTIAL.search(line) and not line.startswith(" " * 16 + "(") and line not in out[-1:]:
            out.append(line)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints")
    parser.add_argument("--paths", help="full path reports of the same session")
    parser.add_argument("--excerpt", help="write the worst paths of the worst classes here")
    parser.add_argument("--excerpt-classes", type=int, default=2)
    parser.add_argument("--excerpt-count", type=int, default=5)
    args = parser.parse_args()

    try:
        header, endpoints = read_endpoints(args.endpoints)
        paths = read_paths(args.paths) if args.paths else {}
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        print("path_classes: FAIL")
        return 2

    print(header)
    groups = {}
    for endpoint in endpoints:
        endpoint["class"] = classify(endpoint)
        groups.setdefault((endpoint["side"], endpoint["class"]), []).append(endpoint)
    grouped = sum(len(members) for members in groups.values())
    if grouped != len(endpoints):
        print(f"error: {len(endpoints)} endpoints read, {grouped} grouped")
        return 2

    order = sorted(groups, key=lambda key: (key[0], min(item["slack"] for item in groups[key])))
    print(f"{'side':<6}{'class':<18}{'failing':>8}{'listed':>8}{'worst_ps':>10}{'tns_ps':>10}  typical start -> end")
    for key in order:
        members = groups[key]
        failing = [item for item in members if item["slack"] < 0]
        common, count = Counter((pattern(item["start"]), pattern(item["end"])) for item in members).most_common(1)[0]
        print(f"{key[0]:<6}{key[1]:<18}{len(failing):>8}{len(members):>8}{min(item['slack'] for item in members):>10.1f}"
              f"{sum(item['slack'] for item in failing):>10.1f}  {common[0]} -> {common[1]} ({count})")

    if paths:
        print()
        print("worst path of each class")
        for key in order:
            worst = min(groups[key], key=lambda item: item["slack"])
            block = paths.get((worst["side"], worst["end"]))
            if block is None:
                print(f"{key[1]}: no full report for {worst['end']}")
                continue
            figures = summary(block, worst["start"])
            if figures is None:
                print(f"{key[1]}: no data path found in the report of {worst['end']}")
                continue
            largest = ", ".join(f"{row['cell']} {row['delay']:.1f} (fanout {row['fanout']}, slew {row['slew']:.0f})"
                                for row in figures["largest"])
            launch = "-" if figures["launch_clock"] is None else f"{figures['launch_clock']:.1f}"
            print(f"{key[1]}: slack {worst['slack']:.1f}, launch clock {launch}, data {figures['data']:.1f} "
                  f"in {figures['cells']} cells, clock to output {figures['clock_to_q']:.1f}, wires {figures['wires']:.1f}, "
                  f"reconvergence {figures['crpr']:+.1f}; largest: {largest}")

    if args.excerpt:
        if not paths:
            print("error: --excerpt needs --paths")
            return 2
        chosen = [key for key in order if key[1] != "unclassified"][:args.excerpt_classes]
        with open(args.excerpt, "w") as out:
            out.write(header + "\n")
            for key in chosen:
                worst = sorted(groups[key], key=lambda item: item["slack"])[:args.excerpt_count]
                out.write(f"\n== {key[1]} ({key[0]}): {len(groups[key])} endpoints listed\n")
                for item in worst:
                    block = paths.get((item["side"], item["end"]))
                    if block is None:
                        print(f"error: no full report for {item['end']}")
                        return 2
                    out.write("\n" + trimmed(block, item["start"], item["end"]) + "\n")
        print(f"wrote {args.excerpt}")

    unclassified = [key for key in groups if key[1] == "unclassified"]
    for key in unclassified:
        for item in groups[key]:
            print(f"unclassified {item['side']} {item['slack']:.1f} {item['start']} -> {item['end']}")
    if unclassified:
        print("path_classes: FAIL (unclassified endpoints)")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
