#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

BUFFER = re.compile(r"^(BUFx|HB\dx|CKBUF)")
INVERTER = re.compile(r"^(INVx|INVxp|CKINV)")
CLOCK_GATE = re.compile(r"^ICGx")
SCAN_FLOP = re.compile(r"^SDFH")
# spare cells are named by this prefix and stay off the chains and the clock tree
SPARE_PREFIX = "spare_"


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
        self.clock_roots = {}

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

    def source(self, bit, through_gates=False):
        """Walk back through buffers, inverters and, if asked, clock gates; return driver and inversions."""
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
            if through_gates and CLOCK_GATE.match(base) and instance.pins.get("CLK"):
                bit = instance.pins["CLK"][0]
                continue
            return driver, inversions
        raise netlist.ParseError(f"loop of buffers behind {bit}")

    def clock(self, instance):
        """Name of the input port that clocks an instance, or a description of what else does."""
        bits = instance.pins.get("CLK")
        if not bits:
            return "nothing"
        root = self.find(bits[0])
        if root not in self.clock_roots:
            driver, _ = self.source(bits[0], through_gates=True)
            if driver is not None and driver[0] == "port" and driver[1][1] is None:
                self.clock_roots[root] = driver[1][0]
            else:
                self.clock_roots[root] = describe(driver)
        return self.clock_roots[root]


def describe(driver):
    if driver is None:
        return "nothing"
    if driver[0] == "const":
        return f"constant {driver[1]}"
    if driver[0] == "port":
        name, index = driver[1]
        return name if index is None else f"{name}[{index}]"
    return f"{driver[1].name}/{driver[2]}"


def is_spare(instance):
    return instance.name.startswith(SPARE_PREFIX)


def spare_flops(connect):
    return [instance for instance in connect.module.instances if SCAN_FLOP.match(instance.master) and is_spare(instance)]


def tied_low(connect, flop):
    """True when the flop's clock pin comes from a tie-low cell or a constant 0."""
    bits = flop.pins.get("CLK")
    if not bits:
        return False
    driver, inversions = connect.source(bits[0])
    if driver is None or inversions % 2:
        return False
    if driver[0] == "const":
        return driver[1] == "0"
    return driver[0] == "cell" and driver[1].master.startswith("TIELO")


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


def check_listed(connect, chains, args):
    """Follow the listed chains through the netlist and write the length and polarity table."""
    errors = []
    extra = sorted(set(chains) - set(range(args.count)))
    if extra:
        errors.append(f"chains outside 0 to {args.count - 1}: {extra}")
    seen = {}
    for index, flops in chains.items():
        for name in flops:
            if name in seen:
                errors.append(f"{name} is in chain {seen[name]} and chain {index}")
            if name.startswith(SPARE_PREFIX):
                errors.append(f"spare flop {name} is listed on chain {index}")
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
    print(f"spare flops: {len(spare_flops(connect))} skipped by prefix {SPARE_PREFIX}")
    return errors


def trace_back(connect, index):
    """Flops of a chain in shift order, traced from scan_out back to scan_in, and any breaks."""
    bits = [bit for bit in connect.module.bits("scan_out") if bit[1] == index]
    if not bits:
        return [], [f"chain {index}: no scan_out[{index}] port"]
    driver, _ = connect.source(bits[0])
    if driver is None or driver[0] != "cell" or not driver[1].master.startswith("AND2x"):
        return [], [f"chain {index}: scan_out[{index}] comes from {describe(driver)}, not an AND gate"]

    gate = driver[1]
    inputs = [connect.source(gate.pins[pin][0])[0] for pin in ("A", "B") if gate.pins.get(pin)]
    enable = ("port", ("scan_en", None))
    data = [item for item in inputs if not same(item, enable)]
    if len(inputs) != 2 or len(data) != 1:
        return [], [f"chain {index}: scan_out gate {gate.name} is not an AND of the chain and scan_en"]

    flops = []
    seen = set()
    driver = data[0]
    after = f"scan_out gate {gate.name}"
    while not same(driver, ("port", ("scan_in", index))):
        if driver is None or driver[0] != "cell" or not SCAN_FLOP.match(driver[1].master) \
                or driver[2] != "QN":
            return flops[::-1], [f"chain {index}: {after} is fed from {describe(driver)}, "
                                 f"not a scan flop or scan_in[{index}]"]
        flop = driver[1]
        if flop.name in seen:
            return flops[::-1], [f"chain {index}: loop through {flop.name}"]
        seen.add(flop.name)
        flops.append(flop)
        if not flop.pins.get("SI"):
            return flops[::-1], [f"chain {index}: {flop.name} has no SI connection"]
        driver, _ = connect.source(flop.pins["SI"][0])
        after = f"SI of {flop.name}"
    return flops[::-1], []


def first_stage(name, registers):
    return any(re.search(rf"(^|\.){re.escape(register)}(\[|\$|$)", name) for register in registers)


def listed(errors, lines, limit=20):
    errors += lines[:limit]
    if len(lines) > limit:
        errors.append(f"... and {len(lines) - limit} more like it")


def check_traced(connect, args):
    """Trace every chain from the netlist alone, then hold it to the rules and to any listing."""
    errors = []
    for port in ("scan_in", "scan_out"):
        width = len(connect.module.bits(port)) if port in connect.module.directions else 0
        if width != args.count:
            errors.append(f"{port} is {width} bits wide, not {args.count}")

    chains = {}
    owner = {}
    broken = set()
    for index in range(args.count):
        flops, chain_errors = trace_back(connect, index)
        errors += chain_errors
        if chain_errors:
            broken.add(index)
        chains[index] = flops
        for flop in flops:
            if flop.name in owner:
                errors.append(f"{flop.name} is on chain {owner[flop.name]} and chain {index}")
            owner.setdefault(flop.name, index)

    # flops the trace never reached
    spares = spare_flops(connect)
    scan_flops = [instance for instance in connect.module.instances
                  if SCAN_FLOP.match(instance.master) and not is_spare(instance)]
    missing = []
    for flop in scan_flops:
        if flop.name not in owner:
            feed = describe(connect.source(flop.pins["SI"][0])[0]) if flop.pins.get("SI") else "nothing"
            missing.append(f"{flop.name} is on no chain (its SI comes from {feed})")
    listed(errors, missing)

    # spare flops: off every chain, clock pin tied low
    misused = []
    for flop in spares:
        if flop.name in owner:
            misused.append(f"spare flop {flop.name} is on chain {owner[flop.name]}")
        if not tied_low(connect, flop):
            misused.append(f"spare flop {flop.name} is clocked from {connect.clock(flop)}, not tied low")
    listed(errors, misused)

    total = sum(len(flops) for flops in chains.values())
    if len(scan_flops) != args.flops:
        errors.append(f"the netlist holds {len(scan_flops)} scan flops, not {args.flops}")
    if total != args.flops:
        errors.append(f"the chains hold {total} flops, not {args.flops}")

    # length, balance, clock and last flop of each chain
    rows = []
    wrong_clock = []
    for index, flops in chains.items():
        wanted = "pclk" if index == args.pclk_chain else "clk"
        clocks = [connect.clock(flop) for flop in flops]
        wrong_clock += [f"chain {index}: {flop.name} is clocked from {clock}, not {wanted}"
                        for flop, clock in zip(flops, clocks) if clock != wanted]
        if len(flops) > args.max_length:
            errors.append(f"chain {index} holds {len(flops)} flops, more than {args.max_length}")
        if not flops:
            if index not in broken:
                errors.append(f"chain {index} holds no flop")
        elif first_stage(flops[-1].name, args.first_stages):
            errors.append(f"chain {index} ends on the synchronizer first stage {flops[-1].name}")
        kinds = sorted(set(clocks))
        rows.append((index, kinds[0] if len(kinds) == 1 else "mixed", len(flops),
                     flops[0].name if flops else "-", flops[-1].name if flops else "-"))
    listed(errors, wrong_clock)

    pclk_flops = sum(1 for flop in scan_flops if connect.clock(flop) == "pclk")
    lengths = [len(flops) for index, flops in chains.items() if index != args.pclk_chain]
    if lengths and max(lengths) - min(lengths) > args.tolerance:
        errors.append(f"clk chains run from {min(lengths)} to {max(lengths)} flops, "
                      f"more than {args.tolerance} apart")

    if args.chains:
        listing = read_chains(args.chains)
        extra = sorted(set(listing) - set(chains))
        if extra:
            errors.append(f"{args.chains} lists chains outside 0 to {args.count - 1}: {extra}")
        for index, flops in chains.items():
            names = [flop.name for flop in flops]
            expected = listing.get(index, [])
            if names == expected:
                continue
            position = next((k for k, pair in enumerate(zip(names, expected)) if pair[0] != pair[1]),
                            min(len(names), len(expected)))
            found = names[position] if position < len(names) else "the end"
            wanted = expected[position] if position < len(expected) else "the end"
            errors.append(f"chain {index} departs from {args.chains} at flop {position}: "
                          f"{found} in the netlist, {wanted} listed")

    width = max([len(row[3]) for row in rows] + [10])
    print(f"chain  clock  length  {'first flop':{width}s}  last flop")
    for row in rows:
        print(f"{row[0]:5d}  {row[1]:5s}  {row[2]:6d}  {row[3]:{width}s}  {row[4]}")
    print(f"{len(rows)} chains, {total} flops of {len(scan_flops)} in the netlist, {pclk_flops} on pclk, "
          f"longest {max((row[2] for row in rows), default=0)}")
    print(f"spare flops: {len(spares)} skipped by prefix {SPARE_PREFIX}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="chain list, flops in shift order")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--count", type=int, default=32)
    parser.add_argument("--top")
    parser.add_argument("--out", help="table of length and polarity per chain")
    parser.add_argument("--trace", action="store_true",
                        help="find the chains in the netlist alone; a chain list is then only compared")
    parser.add_argument("--flops", type=int, help="scan flops the netlist must hold, every one on a chain")
    parser.add_argument("--pclk-chain", type=int, default=31)
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--tolerance", type=int, default=1, help="largest spread of the clk chains' lengths")
    parser.add_argument("--first-stages", nargs="+", default=["meta", "stage1"],
                        help="synchronizer first-stage registers, which may not end a chain")
    args = parser.parse_args()
    if args.trace and args.flops is None:
        parser.error("--trace needs --flops")
    if not args.trace and (args.chains is None or args.out is None):
        parser.error("--chains and --out are needed unless --trace is given")

    try:
        directions = netlist.cell_directions(args.models)
        modules = netlist.read_netlist(args.netlist)
        top = netlist.find_top(modules, args.top)
        if any(instance.master in modules for instance in top.instances):
            raise netlist.ParseError("hierarchical netlist: flatten it first")
        connect = Connectivity(top, directions)
        if args.trace:
            errors = check_traced(connect, args)
        else:
            errors = check_listed(connect, read_chains(args.chains), args)
    except (netlist.ParseError, OSError, UnicodeDecodeError) as error:
        print(f"scan_chains: cannot read the inputs: {error}")
        print("scan_chains: FAIL")
        return 1

    if connect.unknown_masters:
        errors.insert(0, f"cells without a model: {', '.join(sorted(connect.unknown_masters)[:5])}")
    for error in errors:
        print(f"error: {error}")
    print(f"scan_chains: {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
