#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist
from scan_chains import SCAN_FLOP, Connectivity, describe, is_spare


def chain_neighbours(connect, flop):
    """The flop's scan predecessor and the one pin its QN feeds along the chain."""
    driver, _ = connect.source(flop.pins["SI"][0])
    if driver is None or driver[0] not in ("port", "cell"):
        raise netlist.ParseError(f"SI of {flop.name} comes from {describe(driver)}")
    followers = []
    for instance in connect.module.instances:
        if SCAN_FLOP.match(instance.master):
            pins = ["SI"]
        elif instance.master.startswith("AND2x"):
            pins = ["A", "B"]
        else:
            continue
        for pin in pins:
            bits = instance.pins.get(pin)
            if bits and connect.source(bits[0])[0] == ("cell", flop, "QN"):
                followers.append((instance, pin))
    if len(followers) != 1:
        raise netlist.ParseError(f"{flop.name} feeds {len(followers)} scan inputs, not one")
    return driver, followers[0]


def instance_span(text, instance):
    pattern = r"(?m)^\s*" + re.escape(instance.master) + r"\s+\\?" + re.escape(instance.name) + r"\s*\("
    matches = list(re.finditer(pattern, text))
    if len(matches) != 1:
        raise netlist.ParseError(f"instance {instance.name} found {len(matches)} times in the text")
    return matches[0].start(), text.index(";", matches[0].end()) + 1


def pin_text(text, instance, pin):
    start, end = instance_span(text, instance)
    match = re.search(r"\." + pin + r"\s*\(\s*(.*?)\s*\)", text[start:end], re.DOTALL)
    if match is None:
        raise netlist.ParseError(f"no .{pin} on {instance.name}")
    return start + match.start(1), start + match.end(1), match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", required=True)
    parser.add_argument("--flop", help="flop to drop; by default the middle scan flop of the netlist "
                                       "that has a flop on either side, spares left out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    top = netlist.find_top(netlist.Parser(netlist.tokenize(text)).parse())
    connect = Connectivity(top, netlist.cell_directions(args.models))
    flops = [instance for instance in top.instances if SCAN_FLOP.match(instance.master) and not is_spare(instance)]
    if args.flop:
        chosen = [flop for flop in flops if flop.name == args.flop]
        if not chosen:
            raise SystemExit(f"drop_flop: no scan flop {args.flop}")
        flop = chosen[0]
        before, (after, pin) = chain_neighbours(connect, flop)
    else:
        for flop in flops[len(flops) // 2:]:
            before, (after, pin) = chain_neighbours(connect, flop)
            if before[0] == "cell" and SCAN_FLOP.match(after.master):
                break
        else:
            raise SystemExit("drop_flop: no flop with a flop on either side")

    # the follower now reads the predecessor directly, and the dropped flop keeps its SI
    if before[0] == "port":
        source = describe(before)
    else:
        source = pin_text(text, before[1], "QN")[2]
    start, end, _ = pin_text(text, after, pin)
    with open(args.out, "w") as handle:
        handle.write(text[:start] + source + text[end:])
    print(f"dropped {flop.name}")
    print(f"{after.name}/{pin} now reads {describe(before)}")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (netlist.ParseError, OSError) as error:
        sys.exit(f"drop_flop: {error}")
