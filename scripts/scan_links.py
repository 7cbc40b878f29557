#!/usr/bin/env python3
import argparse
import math
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_buffers
import netlist
from scan_chains import read_chains

USAGE = "python3 scripts/scan_links.py --chains FILE --paths FILE [--placed DEF] [--out FILE] DATABASE"
DESCRIPTION = """\
Tabulates the links of the scan chains of a final database: the head link from scan_in[i],
each link from a flop's QN to the next flop's SI, and the end link to scan_out[i]. A link
between two flops is classed by their clocks:
  leaf      both CLK pins on the same clock net
  gate      different clock nets under the same nearest clock gate
  ungated   different clock nets, neither flop behind a clock gate
  neither   different clock nets and different gates, or one gated and one not
  head, end the links from and to the ports
The hold buffers on a link are those of scripts/hold_buffers.py between its two ends. The
hold slack of each link comes from the timer's paths (scripts/hold_paths.tcl with LINKS=1),
and the unbuffered slack subtracts the cell delay of every hold buffer named by the repair
or the ECO on that path, with the load and wires left as they are."""

LINK_CLASSES = ("leaf", "gate", "ungated", "neither", "head", "end")
BIN_PS = 5


class Links:
    def __init__(self, design, lefs):
        self.design = design
        self.lefs = lefs
        self.gates = {}

    def master(self, instance):
        return self.design.masters.get(instance, "")

    def is_repeater(self, instance):
        return self.master(instance).startswith(("BUF", "HB", "INV", "CKINV"))

    def input_net(self, instance):
        pins = self.design.pins.get(instance, {})
        directions = self.lefs[self.master(instance)][1]
        inputs = [net for pin, net in pins.items() if directions.get(pin) == "input"]
        return inputs[0] if len(inputs) == 1 else None

    def back(self, net):
        """Buffers and inverters on a net's way back to the first driver that is neither."""
        buffers = []
        while True:
            driver = self.design.drivers.get(net)
            if driver is None:
                ports = self.design.port_nets.get(net, [])
                return buffers, ("port", ports[0] if ports else None)
            if not self.is_repeater(driver[0]):
                return buffers, driver
            buffers.append(driver[0])
            net = self.input_net(driver[0])
            if net is None:
                return buffers, driver

    def gate(self, net):
        """Nearest clock gate above a clock net, or None."""
        if net in self.gates:
            return self.gates[net]
        path = []
        found = None
        while net is not None and net not in self.gates:
            path.append(net)
            driver = self.design.drivers.get(net)
            if driver is None:
                break
            instance = driver[0]
            if "GCLK" in self.lefs[self.master(instance)][1]:
                found = instance
                break
            net = self.input_net(instance)
        else:
            if net is not None:
                found = self.gates[net]
        for step in path:
            self.gates[step] = found
        return found

    def clock_class(self, first, second):
        first_net = self.design.pins[first].get("CLK")
        second_net = self.design.pins[second].get("CLK")
        if first_net == second_net:
            return "leaf"
        first_gate, second_gate = self.gate(first_net), self.gate(second_net)
        if first_gate is None and second_gate is None:
            return "ungated"
        if first_gate == second_gate:
            return "gate"
        return "neither"


def read_paths(path):
    """Timer paths by endpoint: slack, startpoint and (pin, arrival) points."""
    paths = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").replace("\\", "").split("\t")
                if len(fields) < 3 or len(fields) % 2 == 0:
                    raise hold_buffers.ReadError(f"{path}:{number}: not a path line")
                try:
                    points = [(fields[index], float(fields[index + 1])) for index in range(3, len(fields), 2)]
                    paths[fields[0]] = (float(fields[1]), fields[2], points)
                except ValueError:
                    raise hold_buffers.ReadError(f"{path}:{number}: not a number")
    except OSError as error:
        raise hold_buffers.ReadError(f"{path}: {error}")
    if not paths:
        raise hold_buffers.ReadError(f"{path}: no paths")
    return paths


def buffer_delay(points, buffers):
    """Cell delay of the given buffers along a path, input pin to output pin."""
    total = 0.0
    for (previous, arrival), (pin, later) in zip(points, points[1:]):
        instance = pin.rpartition("/")[0]
        if instance in buffers and previous.rpartition("/")[0] == instance:
            total += later - arrival
    return total


def bins(values):
    counts = {}
    for value in values:
        low = math.floor(value / BIN_PS) * BIN_PS
        counts[low] = counts.get(low, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(usage=USAGE, description=DESCRIPTION,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("database", help="final DEF, or .odb with the DEF beside it")
    parser.add_argument("--chains", required=True, help="chain list, flops in shift order")
    parser.add_argument("--paths", required=True, help="links.tsv of scripts/hold_paths.tcl")
    parser.add_argument("--placed", help="placed DEF for the hold buffer count (default: 2_place.def beside DATABASE)")
    parser.add_argument("--lef", action="append", help="LEF with pin directions (default: the kit's cells and SRAMs)")
    parser.add_argument("--out", help="write one line per link to this file")
    args = parser.parse_args()

    placed = args.placed or os.path.join(os.path.dirname(args.database), "2_place.def")
    try:
        lefs = hold_buffers.read_lefs(args.lef or hold_buffers.default_lefs())
        try:
            chains = read_chains(args.chains)
        except OSError as error:
            raise hold_buffers.ReadError(f"{args.chains}: {error}")
        paths = read_paths(args.paths)
        _, placed_set = hold_buffers.placed_names(placed)
        path, design = hold_buffers.read_database(args.database, lefs)
        census = hold_buffers.survey(path, design, lefs, placed_set)
    except (hold_buffers.ReadError, netlist.ParseError) as error:
        print(f"scan_links: cannot read {error}")
        return 1

    links = Links(design, lefs)
    named = {name for name, entry in census.items() if entry[3] == "name"}
    rows = []
    errors = []
    for index, flops in sorted(chains.items()):
        ends = [("port", f"scan_in[{index}]")] + flops
        for position, flop in enumerate(flops):
            if flop not in design.pins:
                errors.append(f"chain {index}: {flop} not in {path}")
                continue
            buffers, source = links.back(design.pins[flop].get("SI"))
            before = ends[position]
            if before[0] == "port":
                expected = before
                kind = "head"
            else:
                expected = (before, "QN")
                kind = None
            if source != expected:
                errors.append(f"chain {index} link {position}: SI of {flop} comes from {source}, not {expected}")
                continue
            if kind is None:
                kind = links.clock_class(before, flop)
            rows.append((index, position, kind, f"{flop}/SI", buffers))
        port = f"scan_out[{index}]"
        nets = [net for net, ports in design.port_nets.items() if port in ports]
        if not nets:
            errors.append(f"chain {index}: no {port} port in {path}")
            continue
        buffers, _ = links.back(nets[0])
        rows.append((index, len(flops), "end", port, buffers))

    # scan_out is gated by scan_en, so a functional session has no path to it
    missing = [row[3] for row in rows if row[3] not in paths and row[2] != "end"]
    if missing:
        errors.append(f"{len(missing)} links without a timer path, first {missing[0]}")
    for index, position, kind, endpoint, _ in rows:
        if endpoint in paths and kind != "end":
            start = chains[index][position - 1] + "/QN" if position else f"scan_in[{index}]"
            if paths[endpoint][1] != start:
                errors.append(f"chain {index} link {position}: the timer's path starts at {paths[endpoint][1]}, not {start}")
    for error in errors[:20]:
        print(f"error: {error}")
    if errors:
        print(f"scan_links: FAIL, {len(errors)} errors")
        return 1

    table = {kind: {"links": 0, "buffered": 0, "buffers": 0, "named": 0, "slack": [], "unbuffered": []} for kind in LINK_CLASSES}
    lines = []
    for index, position, kind, endpoint, buffers in rows:
        counted = [name for name in buffers if name in census]
        repair = set(buffers) & named
        entry = table[kind]
        entry["links"] += 1
        entry["buffers"] += len(counted)
        entry["named"] += len(repair)
        entry["buffered"] += bool(repair)
        if endpoint not in paths:
            lines.append(f"{index}\t{position}\t{kind}\t{endpoint}\t-\t{len(repair)}\t{len(counted)}\t-\t-\n")
            continue
        slack, startpoint, points = paths[endpoint]
        on_path = {pin.rpartition("/")[0] for pin, _ in points}
        if not repair <= on_path:
            print(f"error: chain {index} link {position}: hold buffers off the timer's path to {endpoint}")
            return 1
        unbuffered = slack - buffer_delay(points, repair)
        entry["slack"].append(slack)
        entry["unbuffered"].append(unbuffered)
        lines.append(f"{index}\t{position}\t{kind}\t{endpoint}\t{startpoint}\t{len(repair)}\t{len(counted)}\t"
                     f"{slack:.3f}\t{unbuffered:.3f}\n")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("chain\tlink\tclass\tendpoint\tstartpoint\tnamed\tcounted\tslack\tunbuffered\n")
            handle.writelines(lines)

    print(f"{'class':8} {'links':>6} {'buffered':>8} {'named':>6} {'counted':>7} {'slack min':>9} {'median':>7} "
          f"{'unbuffered min':>14} {'median':>7}")
    for kind in LINK_CLASSES:
        entry = table[kind]
        if not entry["slack"]:
            print(f"{kind:8} {entry['links']:6d} {entry['buffered']:8d} {entry['named']:6d} {entry['buffers']:7d} {'untimed':>9}")
            continue
        print(f"{kind:8} {entry['links']:6d} {entry['buffered']:8d} {entry['named']:6d} {entry['buffers']:7d} "
              f"{min(entry['slack']):9.2f} {statistics.median(entry['slack']):7.2f} "
              f"{min(entry['unbuffered']):14.2f} {statistics.median(entry['unbuffered']):7.2f}")
    total = sum(table[kind]["links"] for kind in LINK_CLASSES)
    print(f"{'all':8} {total:6d} {sum(table[k]['buffered'] for k in LINK_CLASSES):8d} "
          f"{sum(table[k]['named'] for k in LINK_CLASSES):6d} "
          f"{sum(table[k]['buffers'] for k in LINK_CLASSES):7d}")

    print(f"\nunbuffered hold slack (ps), links per {BIN_PS} ps bin")
    counted = {kind: bins(table[kind]["unbuffered"]) for kind in LINK_CLASSES}
    lows = sorted(set().union(*counted.values()))
    print(f"{'bin':>12} " + " ".join(f"{kind:>8}" for kind in LINK_CLASSES))
    for low in lows:
        print(f"{low:5d} to {low + BIN_PS:<3d} " + " ".join(f"{counted[kind].get(low, 0):8d}" for kind in LINK_CLASSES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
