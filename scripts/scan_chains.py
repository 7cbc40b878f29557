#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

BUFFER = re.compile(r"^(BUFx|HB\dx|CKBUF)")
INVERTER = re.compile(r"^(INVx|INVxp|CKINV)")


def read_chains(path):
    """Chain list: a line 'chain N ...' opens chain N, flop names follow in shift order."""
    chains = {}
    declared = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            match = re.match(r"^chain\s+(\d+)\b[^:]*:?\s*(.*)$", text)
            if match:
                current = int(match.group(1))
                if current in chains:
                    raise netlist.ParseError(f"{path}:{number}: chain {current} listed twice")
                chains[current] = []
                length = re.search(r"\blength\s+(\d+)", text)
                if length:
                    declared[current] = int(length.group(1))
                text = match.group(2)
            elif current is None:
                raise netlist.ParseError(f"{path}:{number}: flop before any chain line")
            chains[current] += [name.lstrip("\\") for name in text.split()]
    if not chains:
        raise netlist.ParseError(f"{path}: no chains")
    for index, length in declared.items():
        if length != len(chains[index]):
            raise netlist.ParseError(f"{path}: chain {index} declares {length} flops and lists {len(chains[index])}")
    return chains


class Connectivity:
    def __init__(self, module, directions):
        self.module = module
        self.parent = {}
        self.drivers = {}
        self.instances = {}
        self.unknown_masters = set()

        for left, right in module.assigns:
            if len(left) != len(right):
                raise netlist.ParseError("assign with unequal widths")
            for target, source in zip(left, right):
                self.union(target, source)

        for name, kind in module.directions.items():
            if kind == "input":
                for bit in module.bits(name):
                    self.drivers[self.find(bit)] = ("port", bit)

        for instance in module.instances:
            self.instances[instance.name] = instance
            pins = netlist.master_pins(directions, instance.master)
            if pins is None:
                self.unknown_masters.add(instance.master)
                continue
            for pin, bits in instance.pins.items():
                if pins.get(pin) == "output" and bits:
                    self.drivers[self.find(bits[0])] = ("cell", instance, pin)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if first[0] == "const":
                first, second = second, first
            self.parent[first] = second

    def source(self, bit):
        """Walk back through buffers and inverters; return the driver and the inversions."""
        inversions = 0
        for _ in range(10000):
            root = self.find(bit)
            if root[0] == "const":
                return ("const", root[1]), inversions
            driver = self.drivers.get(root)
            if driver is None or driver[0] == "port":
                return driver, inversions
            instance = driver[1]
            base = re.sub(r"_ASAP7_75t_\w+$", "", instance.master)
            if BUFFER.match(base) or INVERTER.match(base):
                if INVERTER.match(base):
                    inversions += 1
                bit = instance.pins["A"][0]
                continue
            return driver, inversions
        raise netlist.ParseError(f"loop of buffers behind {bit}")


def describe(driver):
    if driver is None:
        return "nothing"
    if driver[0] == "const":
        return f"constant {driver[1]}"
    if driver[0] == "port":
        name, index = driver[1]
        return name if index is None else f"{name}[{index}]"
    return f"{driver[1].name}/{driver[2]}"


def trace_chain(connect, index, flops):
    """Return the inversions from scan_in to scan_out along the listed flops, and any broken links."""
    errors = []
    inversions = 0
    expected = ("port", ("scan_in", index))
    for position, name in enumerate(flops):
        instance = connect.instances.get(name)
        if instance is None:
            errors.append(f"chain {index}: flop {name} not in the netlist")
            expected = None
            continue
        if "SI" not in instance.pins or not instance.pins["SI"]:
            errors.append(f"chain {index}: {name} ({instance.master}) has no SI connection")
        else:
            driver, count = connect.source(instance.pins["SI"][0])
            inversions += count
            if expected is not None and not same(driver, expected):
                errors.append(f"chain {index} link {position}: SI of {name} comes from "
                              f"{describe(driver)}, not {describe(expected)}")
        output = "QN" if "QN" in instance.pins else "Q"
        if output == "QN":
            inversions += 1
        expected = ("cell", instance, output)

    bits = [bit for bit in connect.module.bits("scan_out") if bit[1] == index]
    if not bits:
        errors.append(f"chain {index}: no scan_out[{index}] port")
    else:
        driver, count = connect.source(bits[0])
        inversions += count
        # the output gate holds scan_out low outside shift
        if driver is not None and driver[0] == "cell" and driver[1].master.startswith("AND2x"):
            gate = driver[1]
            enable, _ = connect.source(gate.pins["B"][0])
            if not same(enable, ("port", ("scan_en", None))):
                errors.append(f"chain {index}: scan_out[{index}] gate {gate.name} is not enabled by scan_en")
            driver, count = connect.source(gate.pins["A"][0])
            inversions += count
        if expected is not None and not same(driver, expected):
            errors.append(f"chain {index}: scan_out[{index}] comes from {describe(driver)}, "
                          f"not {describe(expected)}")
    return inversions % 2, errors


def same(driver, expected):
    if driver is None or driver[0] != expected[0]:
        return False
    if driver[0] == "port":
        return driver[1] == expected[1]
    if driver[0] == "cell":
        return driver[1] is expected[1] and driver[2] == expected[2]
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain list, flops in shift order")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--count", type=int, default=32)
    parser.add_argument("--top")
    parser.add_argument("--out", required=True, help="table of length and polarity per chain")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        directions = netlist.cell_directions(args.models)
        modules = netlist.read_netlist(args.netlist)
        top = netlist.find_top(modules, args.top)
        if any(instance.master in modules for instance in top.instances):
            raise netlist.ParseError("hierarchical netlist: flatten it first")
        connect = Connectivity(top, directions)
    except (netlist.ParseError, OSError, UnicodeDecodeError) as error:
        print(f"scan_chains: cannot read the inputs: {error}")
        print("scan_chains: FAIL")
        return 1

    errors = []
    if connect.unknown_masters:
        errors.append(f"cells without a model: {', '.join(sorted(connect.unknown_masters)[:5])}")
    extra = sorted(set(chains) - set(range(args.count)))
    if extra:
        errors.append(f"chains outside 0 to {args.count - 1}: {extra}")
    seen = {}
    for index, flops in chains.items():
        for name in flops:
            if name in seen:
                errors.append(f"{name} is in chain {seen[name]} and chain {index}")
            seen[name] = index

    rows = []
    print("chain  flops  inverted")
    for index in range(args.count):
        flops = chains.get(index)
        if not flops:
            errors.append(f"chain {index} missing or empty in {args.chains}")
            continue
        inverted, chain_errors = trace_chain(connect, index, flops)
        errors += chain_errors
        rows.append((index, len(flops), inverted))
        print(f"{index:5d} {len(flops):6d} {inverted:9d}")

    with open(args.out, "w") as handle:
        for row in rows:
            handle.write("%d %d %d\n" % row)
    print(f"{len(rows)} chains, {sum(row[1] for row in rows)} flops, "
          f"longest {max((row[1] for row in rows), default=0)}")

    for error in errors:
        print(f"error: {error}")
    print(f"scan_chains: {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
