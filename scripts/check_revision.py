#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
from scan_chains import Connectivity

BITS = 8
TIE = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_(R|L|SL)$")
TIE_PIN = {"HI": ("H", "1"), "LO": ("L", "0")}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
WRAPPER = "u_revision"
CELL_NAME = re.compile(r"(?:^|\.)u_revision\.g_bit\[(\d+)\]\.(?:\S+\.)?u_tie$")


def read_revision(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bBLOCK_ID\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", text)
    if match is None:
        raise netlist.ParseError(f"no 32-bit BLOCK_ID in {path}")
    return int(match.group(1).replace("_", ""), 16) & 0xFF


def bit_name(bit):
    name, index = bit
    if name == "const":
        return f"constant {index}"
    return name if index is None else f"{name}[{index}]"


def connections(module, directions, nets):
    """Drivers and loads of every net bit, by cell pin."""
    if nets.unknown_masters:
        raise netlist.ParseError(f"no pin directions for {', '.join(sorted(nets.unknown_masters)[:5])}")
    drivers = {}
    loads = {}
    for instance in module.instances:
        pins = netlist.master_pins(directions, instance.master)
        for pin, bits in instance.pins.items():
            kind = pins.get(pin)
            if kind is None:
                raise netlist.ParseError(f"{instance.master} has no pin {pin} ({instance.name})")
            table = drivers if kind == "output" else loads
            for bit in bits:
                table.setdefault(nets.find(bit), []).append((instance, pin))
    return drivers, loads


def reaches(start, endpoint, nets, loads, directions):
    """Whether the net reaches the endpoint register through logic alone."""
    seen = {start}
    queue = [start]
    registers = set()
    while queue:
        net = queue.pop()
        for instance, pin in loads.get(net, []):
            if SEQUENTIAL.match(instance.master):
                registers.add(instance.name)
                continue
            if TIE.match(instance.master):
                continue
            pins = netlist.master_pins(directions, instance.master)
            for out_pin, kind in pins.items():
                if kind != "output":
                    continue
                for bit in instance.pins.get(out_pin, []):
                    successor = nets.find(bit)
                    if successor not in seen:
                        seen.add(successor)
                        queue.append(successor)
    return any(name == endpoint or name.startswith(endpoint + "$") for name in registers)


def check(args):
    revision = read_revision(args.package)
    if not os.path.isfile(args.netlist):
        raise netlist.ParseError(f"{args.netlist} not found")
    modules = netlist.read_netlist(args.netlist)
    top = netlist.find_top(modules, args.top)
    nested = [instance.name for instance in top.instances if instance.master in modules]
    if nested:
        raise netlist.ParseError(f"the netlist is not flat: {nested[0]} is a module instance")
    directions = netlist.cell_directions(args.models)

    nets = Connectivity(top, directions)
    drivers, loads = connections(top, directions, nets)

    errors = []
    ties = {}
    for instance in top.instances:
        if WRAPPER not in instance.name.split("."):
            continue
        match = CELL_NAME.search(instance.name)
        kind = TIE.match(instance.master)
        if kind is None or match is None:
            errors.append(f"{instance.name} ({instance.master}) under {WRAPPER} is not a revision tie cell")
            continue
        ties.setdefault(int(match.group(1)), []).append((instance, kind.group(1)))

    if sum(len(cells) for cells in ties.values()) != BITS:
        errors.append(f"{sum(len(cells) for cells in ties.values())} tie cells under {WRAPPER}, not {BITS}")
    for index in sorted(set(ties) - set(range(BITS))):
        errors.append(f"tie cell for bit {index}, outside the {BITS}-bit field")

    print(f"revision 0x{revision:02X} from {args.package}, netlist {args.netlist}")
    for index in range(BITS):
        expected = (revision >> index) & 1
        cells = ties.get(index, [])
        if len(cells) != 1:
            print(f"bit {index}: FAIL {len(cells)} tie cells")
            errors.append(f"bit {index} has {len(cells)} tie cells, not 1")
            continue
        instance, kind = cells[0]
        pin, value = TIE_PIN[kind]
        bits = instance.pins.get(pin, [])
        problems = []
        if int(value) != expected:
            problems.append(f"gives {value}, expected {expected}")
        if len(bits) != 1:
            problems.append(f"pin {pin} has {len(bits)} net bits")
            net = None
        else:
            net = nets.find(bits[0])
        cell_loads = []
        if net is not None:
            if net[0] == "const":
                problems.append(f"output tied to {bit_name(net)}")
            others = [driver for driver, _ in drivers.get(net, []) if driver is not instance]
            if others:
                problems.append(f"net also driven by {others[0].name}")
            cell_loads = [load for load, _ in loads.get(net, []) if not TIE.match(load.master)]
            if not cell_loads:
                problems.append("no load but tie cells")
            if not reaches(net, args.endpoint.format(bit=index), nets, loads, directions):
                problems.append(f"does not reach {args.endpoint.format(bit=index)}")
        net_text = bit_name(net) if net is not None else "-"
        verdict = "FAIL" if problems else "pass"
        print(f"bit {index}: {verdict} {instance.master} {instance.name} gives {value}, "
              f"net {net_text} with {len(cell_loads)} cell load{'' if len(cell_loads) == 1 else 's'}"
              + (f" ({'; '.join(problems)})" if problems else f", reaches {args.endpoint.format(bit=index)}"))
        errors += [f"bit {index}: {problem}" for problem in problems]
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--package", default="rtl/rop_pkg.sv")
    parser.add_argument("--models", required=True)
    parser.add_argument("--top")
    parser.add_argument("--endpoint", default="u_regs.apb_rdata[{bit}]")
    args = parser.parse_args()

    try:
        errors = check(args)
    except (netlist.ParseError, OSError, UnicodeDecodeError) as error:
        print(f"error: cannot read: {error}")
        print("check_revision: FAIL")
        return 1
    for error in errors:
        print(f"error: {error}")
    if errors:
        print("check_revision: FAIL")
        return 1
    print("check_revision: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
