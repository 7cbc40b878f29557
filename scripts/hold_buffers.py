#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

HOLD_NAME = re.compile(r"^(eco_shift_hold|eco_hold|hold)\d+$")
HOLD_MASTER = re.compile(r"^HB\d")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
CLASSES = ("macro", "scan", "crossing", "other", "unclassified", "placement")
HOLD_CLASSES = ("macro", "scan", "crossing")
RULES = ("name", "cell", "added")

USAGE = "python3 scripts/hold_buffers.py [--lef FILE ...] [--placed DEF] [--details FILE] DATABASE ..."
DESCRIPTION = """\
Counts the hold buffers of layout databases by the endpoint that each one feeds. A DATABASE
is a stage's DEF or Verilog netlist (3_cts.def, 4_route.def, 5_final.v); for an .odb the DEF
that the same stage wrote beside it is read. Give them in flow order: each database has a row
of all its hold buffers and a row of those that are new since the one before it.

A hold buffer is counted under the first of three rules that it meets:
  name   an instance named hold<N> (repair), eco_hold<N> or eco_shift_hold<N> (the ECO's
         buffers by hand)
  cell   any other instance of an HB cell
  added  a BUF or HB instance that is not in the placed database (--placed, by default the
         2_place.def beside the first DATABASE), is on no clock net, and whose timing
         endpoints are all macro, scan or crossing endpoints
An instance under the cell rule that the placed database already holds as an HB cell is one
of placement's port and design rule buffers. It is counted, but its class is placement, apart
from the hold buffers. Every other one is followed forward through buffers and logic to its
timing endpoints and takes the first of these classes that one of them fits:
  macro         an SRAM macro's input pin
  scan          a scan flop's SI pin
  crossing      the D pin of a clk register with a pclk register in its fan-in
  other         any other endpoint (register, clock gate enable, output port)
  unclassified  no endpoint found
The count column holds every counted instance, and the hold column all but the placement
class. Registers are put in the clk or pclk domain by tracing the clock ports through the tree.
A last table splits the last database's buffers by stage, the first database that holds
the instance. A file that cannot be read ends the run with exit status 1."""
CLOCK_PORTS = ("clk", "pclk")
FORWARD_LIMIT = 5000


class ReadError(Exception):
    pass


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    names = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    names += ["fakeram7_128x64.lef", "fakeram_32x46.lef"]
    return [os.path.join(lef_dir, name) for name in names]


def read_lefs(paths):
    """Pin directions and class of every macro in the LEF files."""
    masters = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise ReadError(f"{path}: {error}")
        found = 0
        for block in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            body = block.group(2)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.MULTILINE)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                base = re.sub(r"\[\d+\]$", "", pin.group(1))
                pins[base] = direction.group(1).lower() if direction else "input"
            masters[block.group(1)] = (kind.group(1) if kind else "CORE", pins)
            found += 1
        if found == 0:
            raise ReadError(f"{path}: no MACRO in the LEF")
    return masters


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Design:
    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.ports = {}
        self.port_nets = {}

    def connect(self, instance, pin, net):
        self.pins.setdefault(instance, {})[pin] = net

    def finish(self, lefs):
        """Sort every connection into the driver and the loads of its net."""
        unknown = set()
        for instance, pins in self.pins.items():
            master = self.masters.get(instance)
            entry = lefs.get(master)
            if entry is None:
                unknown.add(master)
                continue
            directions = entry[1]
            for pin, net in pins.items():
                direction = directions.get(re.sub(r"\[\d+\]$", "", pin))
                if direction == "output":
                    self.drivers[net] = (instance, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))
        return unknown


def read_def(path):
    design = Design()
    section = None
    net = None
    collecting = False
    ended = set()
    with open(path, errors="strict") as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("END "):
                ended.add(text.split()[1])
            if section is None:
                for word in ("COMPONENTS", "PINS", "NETS"):
                    if text.startswith(word + " "):
                        section = word
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                if text.startswith("- "):
                    fields = text.split()
                    if len(fields) < 3:
                        raise ReadError(f"{path}: component without a master: {text}")
                    design.masters[unescape(fields[1])] = fields[2]
            elif section == "PINS":
                if text.startswith("- "):
                    port = unescape(text.split()[1])
                    direction = re.search(r"\+ DIRECTION (\w+)", text)
                    design.ports[port] = direction.group(1).lower() if direction else None
            elif section == "NETS":
                if text.startswith("- "):
                    name, _, text = text[2:].partition(" ")
                    net = unescape(name)
                    collecting = True
                if not collecting:
                    continue
                # connections come before the first property or the end of the statement
                stop = re.search(r"(?:^|\s)\+|;", text)
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text[:stop.start()] if stop else text):
                    if instance == "PIN":
                        design.port_nets.setdefault(net, []).append(unescape(pin))
                    else:
                        design.connect(unescape(instance), pin, net)
                if stop:
                    collecting = False
    for word in ("COMPONENTS", "NETS", "DESIGN"):
        if word not in ended:
            raise ReadError(f"{path}: no END {word}, the file is cut short")
    return design


def read_verilog(path):
    modules = netlist.read_netlist(path)
    top = netlist.find_top(modules)
    if any(instance.master in modules for instance in top.instances):
        raise ReadError(f"{path}: hierarchical netlist")
    parent = {}

    def find(bit):
        root = bit
        while parent.get(root, root) != root:
            root = parent[root]
        return root

    for left, right in top.assigns:
        for target, source in zip(left, right):
            first, second = find(target), find(source)
            if first != second:
                parent[first] = second

    def net_name(bit):
        name, index = find(bit)
        return name if index is None else f"{name}[{index}]"

    design = Design()
    for name, kind in top.directions.items():
        for bit in top.bits(name):
            port = bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"
            design.ports[port] = kind
            design.port_nets.setdefault(net_name(bit), []).append(port)
    for instance in top.instances:
        design.masters[instance.name] = instance.master
        for pin, bits in instance.pins.items():
            for index, bit in enumerate(bits):
                if bit[0] == "const":
                    continue
                label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                design.connect(instance.name, label, net_name(bit))
    if not design.masters:
        raise ReadError(f"{path}: no instances")
    return design


def read_database(path, lefs):
    if path.endswith(".odb"):
        path = path[:-4] + ".def"
    if not os.path.isfile(path):
        raise ReadError(f"{path}: no such file")
    try:
        if path.endswith(".def"):
            design = read_def(path)
        elif path.endswith(".v"):
            design = read_verilog(path)
        else:
            raise ReadError(f"{path}: neither DEF nor Verilog")
    except (OSError, UnicodeDecodeError, netlist.ParseError) as error:
        raise ReadError(f"{path}: {error}")
    unknown = design.finish(lefs)
    signal = [master for master in unknown if master and not master.startswith(("FILLER", "TAPCELL", "DECAP"))]
    if signal:
        raise ReadError(f"{path}: masters without a LEF: {', '.join(sorted(signal)[:5])}")
    return path, design


class Classifier:
    def __init__(self, design, lefs):
        self.design = design
        self.lefs = lefs
        self.clock_nets = set()
        self.domains = self.clock_domains()
        self.sources = {}

    def kind(self, instance):
        """block, gate (clock gate), register or logic"""
        master = self.design.masters[instance]
        entry = self.lefs.get(master)
        if entry is None:
            return "logic"
        if entry[0] == "BLOCK":
            return "block"
        pins = entry[1]
        if "GCLK" in pins:
            return "gate"
        if "CLK" in pins:
            return "register"
        return "logic"

    def nets(self, instance, direction):
        directions = self.lefs[self.design.masters[instance]][1]
        return [net for pin, net in self.design.pins.get(instance, {}).items()
                if directions.get(re.sub(r"\[\d+\]$", "", pin)) == direction]

    def outputs(self, instance):
        return self.nets(instance, "output")

    def inputs(self, instance):
        return self.nets(instance, "input")

    def clock_domains(self):
        domains = {}
        for clock in CLOCK_PORTS:
            nets = [net for net, ports in self.design.port_nets.items() if clock in ports]
            seen = set(nets)
            self.clock_nets.update(nets)
            while nets:
                net = nets.pop()
                for instance, pin in self.design.loads.get(net, []):
                    kind = self.kind(instance)
                    if kind in ("register", "block"):
                        if pin in ("CLK", "clk"):
                            domains.setdefault(instance, set()).add(clock)
                        continue
                    if kind == "gate":
                        if pin != "CLK":
                            continue
                        domains.setdefault(instance, set()).add(clock)
                    for output in self.outputs(instance):
                        if output not in seen:
                            seen.add(output)
                            self.clock_nets.add(output)
                            nets.append(output)
        return domains

    def source_domains(self, net):
        """Clock domains of the registers in the fan-in of a net."""
        stack = [(net, False)]
        opened = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.sources:
                continue
            driver = self.design.drivers.get(current)
            if driver is None:
                self.sources[current] = frozenset()
                continue
            instance = driver[0]
            if self.kind(instance) != "logic":
                self.sources[current] = frozenset(self.domains.get(instance, ()))
                continue
            inputs = self.inputs(instance)
            if expanded:
                self.sources[current] = frozenset().union(*(self.sources.get(other, ()) for other in inputs))
                continue
            if current in opened:
                # a loop of logic
                self.sources[current] = frozenset()
                continue
            opened.add(current)
            stack.append((current, True))
            stack += [(other, False) for other in inputs if other not in self.sources]
        return self.sources[net]

    def endpoints(self, buffer):
        """Timing endpoints reached from a buffer's output through buffers and logic."""
        found = []
        nets = self.outputs(buffer)
        seen = set(nets)
        while nets and len(seen) < FORWARD_LIMIT:
            net = nets.pop()
            for port in self.design.port_nets.get(net, []):
                if self.design.ports.get(port) == "output":
                    found.append(("port", port))
            for instance, pin in self.design.loads.get(net, []):
                kind = self.kind(instance)
                if kind != "logic":
                    found.append((instance, pin))
                    continue
                for output in self.outputs(instance):
                    if output not in seen:
                        seen.add(output)
                        nets.append(output)
        return found

    def endpoint_class(self, instance, pin):
        if instance == "port":
            return "other"
        kind = self.kind(instance)
        if kind == "block":
            return "macro" if pin != "clk" else "other"
        if kind == "register" and pin == "SI":
            return "scan"
        if kind == "register" and pin == "D" and "clk" in self.domains.get(instance, ()):
            if "pclk" in self.source_domains(self.design.pins[instance][pin]):
                return "crossing"
        return "other"

    def on_clock(self, instance):
        return any(net in self.clock_nets for net in self.design.pins.get(instance, {}).values())

    def classify(self, buffer):
        """First fitting class, the endpoint that fits it, and the set of all endpoint classes."""
        ends = self.endpoints(buffer)
        classes = [self.endpoint_class(*end) for end in ends]
        for name in CLASSES:
            if name in classes:
                return name, ends[classes.index(name)], frozenset(classes)
        return "unclassified", None, frozenset()


def survey(path, design, lefs, placed):
    """Counted buffers of a database: instance to (master, class, endpoint, rule, endpoint classes).
    placed maps the placed database's instances to their masters."""
    classifier = Classifier(design, lefs)
    reached = set().union(*classifier.domains.values())
    missing = [clock for clock in CLOCK_PORTS if clock not in reached]
    if missing:
        raise ReadError(f"{path}: no register on {', '.join(missing)}")
    found = {}
    for instance, master in design.masters.items():
        if HOLD_NAME.match(instance):
            rule = "name"
        elif HOLD_MASTER.match(master):
            rule = "cell"
        elif BUFFER_MASTER.match(master) and instance not in placed and not classifier.on_clock(instance):
            rule = "added"
        else:
            continue
        kind, end, classes = classifier.classify(instance)
        if rule == "added" and not (classes and classes <= set(HOLD_CLASSES)):
            continue
        if rule == "cell" and HOLD_MASTER.match(placed.get(instance, "")):
            kind = "placement"
        found[instance] = (master, kind, end, rule, classes)
    return found


def placed_names(path):
    """Instance names and masters of the placed database, from its COMPONENTS section."""
    if path.endswith(".odb"):
        path = path[:-4] + ".def"
    names = {}
    section = False
    try:
        with open(path, errors="strict") as handle:
            for line in handle:
                text = line.strip()
                if text.startswith("COMPONENTS "):
                    section = True
                elif text.startswith("END COMPONENTS"):
                    return path, names
                elif section and text.startswith("- "):
                    fields = text.split()
                    names[unescape(fields[1])] = fields[2] if len(fields) > 2 else ""
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"{path}: {error}")
    raise ReadError(f"{path}: no END COMPONENTS, the file is cut short")


def main():
    parser = argparse.ArgumentParser(usage=USAGE, description=DESCRIPTION,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("databases", nargs="+", help="DEF, Verilog or .odb (DEF beside it), in flow order")
    parser.add_argument("--lef", action="append", help="LEF with pin directions (default: the kit's cells and SRAMs)")
    parser.add_argument("--placed", help="placed database that decides which buffers were added later "
                        "(default: 2_place.def beside the first DATABASE)")
    parser.add_argument("--details", help="write each hold buffer's master, class, endpoint and rule to this file")
    args = parser.parse_args()

    placed = args.placed or os.path.join(os.path.dirname(args.databases[0]), "2_place.def")
    try:
        lefs = read_lefs(args.lef or default_lefs())
        placed, placed_masters = placed_names(placed)
        surveys = []
        present = set()
        first_seen = {}
        for given in args.databases:
            path, design = read_database(given, lefs)
            surveys.append((given, path, survey(path, design, lefs, placed_masters), present))
            present = set(design.masters)
            for name in present:
                first_seen.setdefault(name, given)
    except ReadError as error:
        print(f"hold_buffers: cannot read {error}")
        return 1
    print(f"placed database {placed}")

    # "earlier" counts new buffers whose instance was already in the database before, uncounted
    width = max(len(given) for given, _, _, _ in surveys)
    print(f"{'database':{width}} {'rows':4} {'count':>6} {'hold':>6} " + " ".join(f"{name:>12}" for name in CLASSES + RULES)
          + f" {'gone':>6} {'earlier':>7}")
    previous = {}
    for given, path, buffers, present in surveys:
        new = [name for name in buffers if name not in previous]
        gone = sum(1 for name in previous if name not in buffers)
        earlier = sum(1 for name in new if name in present)
        for rows, names in (("all", list(buffers)), ("new", new)):
            row = dict.fromkeys(CLASSES + RULES, 0)
            for name in names:
                row[buffers[name][1]] += 1
                row[buffers[name][3]] += 1
            print(f"{given:{width}} {rows:4} {len(names):6d} {len(names) - row['placement']:6d} "
                  + " ".join(f"{row[name]:12d}" for name in CLASSES + RULES)
                  + (f" {gone:6d} {earlier:7d}" if rows == "new" else ""))
        previous = buffers

    # a buffer's stage is the first database that holds its instance
    last = surveys[-1]
    print(f"\n{last[0]} by stage")
    print(f"{'stage':{width}} {'count':>6} {'hold':>6} " + " ".join(f"{name:>12}" for name in CLASSES + RULES))
    for given, _, _, _ in surveys:
        names = [name for name in last[2] if first_seen[name] == given]
        row = dict.fromkeys(CLASSES + RULES, 0)
        for name in names:
            row[last[2][name][1]] += 1
            row[last[2][name][3]] += 1
        print(f"{given:{width}} {len(names):6d} {len(names) - row['placement']:6d} "
              + " ".join(f"{row[name]:12d}" for name in CLASSES + RULES))

    if args.details:
        with open(args.details, "w") as handle:
            for given, path, buffers, _ in surveys:
                for name in sorted(buffers):
                    master, kind, end, rule, classes = buffers[name]
                    where = "-" if end is None else f"{end[0]}/{end[1]}"
                    reached = ",".join(sorted(classes)) or "-"
                    handle.write(f"{path}\t{name}\t{master}\t{kind}\t{where}\t{rule}\t{reached}\t{first_seen[name]}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
