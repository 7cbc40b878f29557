#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist
from drop_flop import instance_span, pin_text
from scan_chains import SCAN_FLOP, SPARE_PREFIX, Connectivity

# island contents, inputs tied low and outputs open
COMBINATIONAL = [("INVx1_ASAP7_75t_R", ["A"], "Y"), ("BUFx2_ASAP7_75t_R", ["A"], "Y"),
                 ("NAND2xp5_ASAP7_75t_R", ["A", "B"], "Y"), ("NOR2xp67_ASAP7_75t_R", ["A", "B"], "Y"),
                 ("AO22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y")]
FLOP = ("SDFHx1_ASAP7_75t_R", ["CLK", "D", "SE", "SI"], "QN")
GATE = ("ICGx2_ASAP7_75t_L", ["CLK", "ENA", "SE"], "GCLK")
FAULTS = ("spare-on-chain", "spare-clocked", "unclocked", "unstitched")


def island_cells(island):
    """Cells of one island as [name, master, {pin: net}], a net of None being open."""
    low = f"{SPARE_PREFIX}{island}_lo"
    cells = [[f"{SPARE_PREFIX}{island}_tielo", "TIELOx1_ASAP7_75t_R", {"L": low}],
             [f"{SPARE_PREFIX}{island}_tiehi", "TIEHIx1_ASAP7_75t_R", {"H": f"{SPARE_PREFIX}{island}_hi"}]]
    kinds = COMBINATIONAL + [FLOP, FLOP] + ([GATE] if re.match(r"b\d|regs", island) else [])
    for number, (master, inputs, output) in enumerate(kinds):
        pins = dict.fromkeys(inputs, low)
        pins[output] = None
        cells.append([f"{SPARE_PREFIX}{island}_{number:02d}", master, pins])
    return cells


def revision_cells():
    # opposite of ID[7:0] = 0x01
    return [[f"{SPARE_PREFIX}rev{bit}", "TIELOx1_ASAP7_75t_R" if bit == 0 else "TIEHIx1_ASAP7_75t_R",
             {"L" if bit == 0 else "H": None}] for bit in range(8)]


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class DefDesign:
    def __init__(self, text):
        self.text = text
        section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
        self.nets_span = section.span(1)
        self.statements = re.findall(r"[^;]*;\n", section.group(1))
        self.net_of = {}
        self.driver = {}
        self.net_index = {}
        for index, statement in enumerate(self.statements):
            head = re.match(r"\s*- (\S+)", statement)
            body = re.split(r"\s\+\s", statement[head.end():])[0]
            name = head.group(1).replace("\\", "")
            self.net_index[name] = index
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", body):
                self.net_of[(instance.replace("\\", ""), pin)] = name
                if pin == "QN":
                    self.driver[name] = instance.replace("\\", "")
        components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
        self.masters = {}
        self.places = {}
        for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);$", components.group(1), re.M):
            self.masters[name.replace("\\", "")] = master
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", rest)
            if place:
                self.places[name.replace("\\", "")] = place.groups()
        self.components = []

    def flops(self):
        return [name for name, master in self.masters.items() if SCAN_FLOP.match(master)]

    def links(self):
        """(flop, next flop) pairs whose QN net feeds the next flop's SI directly"""
        pairs = []
        for name in self.flops():
            source = self.driver.get(self.net_of.get((name, "SI")))
            if source and SCAN_FLOP.match(self.masters.get(source, "")):
                pairs.append((source, name))
        return pairs

    def pin_net(self, instance, pin):
        return self.net_of[(instance, pin)]

    def connect(self, instance, pin, net):
        if net not in self.net_index:
            self.net_index[net] = len(self.statements)
            self.statements.append(f"    - {def_name(net)} + USE SIGNAL ;\n")
        index = self.net_index[net]
        statement = self.statements[index]
        body_end = re.search(r"\s\+\s|\s*;\n$", statement).start()
        self.statements[index] = statement[:body_end] + f" ( {def_name(instance)} {pin} )" + statement[body_end:]
        self.net_of[(instance, pin)] = net

    def add(self, cells, anchor):
        x, y = self.places[anchor]
        for name, master, pins in cells:
            self.components.append(f"    - {def_name(name)} {master} + SOURCE DIST + FIXED ( {x} {y} ) N ;\n")
            for pin, net in pins.items():
                if net is not None:
                    self.connect(name, pin, net)

    def move(self, instance, pin, net):
        """Take the pin off its net and put it last on another."""
        old = self.net_index[self.net_of[(instance, pin)]]
        pattern = r" ?\( " + re.escape(def_name(instance)) + r" " + pin + r" \)"
        self.statements[old], count = re.subn(pattern, "", self.statements[old], count=1)
        if count != 1:
            raise SystemExit(f"add_spares: ( {instance} {pin} ) not found on its net")
        self.connect(instance, pin, net)

    def attach(self, instance, pin, net):
        self.connect(instance, pin, net)

    def write(self, path):
        text = self.text[:self.nets_span[0]] + "".join(self.statements) + self.text[self.nets_span[1]:]
        text = re.sub(r"^NETS \d+ ;", f"NETS {len(self.statements)} ;", text, count=1, flags=re.M)
        count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1)) + len(self.components)
        text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count} ;", text, count=1, flags=re.M)
        text = text.replace("END COMPONENTS", "".join(self.components) + "END COMPONENTS", 1)
        with open(path, "w") as handle:
            handle.write(text)


class VerilogDesign:
    def __init__(self, text, models):
        self.text = text
        self.top = netlist.find_top(netlist.Parser(netlist.tokenize(text)).parse())
        self.connect = Connectivity(self.top, netlist.cell_directions(models))
        self.edits = []
        self.lines = []

    def flops(self):
        return [instance.name for instance in self.top.instances if SCAN_FLOP.match(instance.master)]

    def links(self):
        pairs = []
        for instance in self.top.instances:
            if SCAN_FLOP.match(instance.master) and instance.pins.get("SI"):
                driver, _ = self.connect.source(instance.pins["SI"][0])
                if driver and driver[0] == "cell" and SCAN_FLOP.match(driver[1].master) and driver[2] == "QN":
                    pairs.append((driver[1].name, instance.name))
        return pairs

    def pin_net(self, name, pin):
        return pin_text(self.text, self.connect.instances[name], pin)[2]

    def add(self, cells, anchor):
        nets = sorted({net for _, _, pins in cells for net in pins.values() if net and net.startswith(SPARE_PREFIX)})
        self.lines += [f"  wire {net};\n" for net in nets]
        for name, master, pins in cells:
            connections = ", ".join(f".{pin}({net + ' ' if net else ''})" for pin, net in pins.items())
            self.lines.append(f"  {master} {name} ({connections});\n")

    def move(self, name, pin, net):
        start, end, _ = pin_text(self.text, self.connect.instances[name], pin)
        self.edits.append((start, end, net + " "))

    def attach(self, name, pin, net):
        """Connect a pin that the netlist leaves out, declaring a spare net."""
        start, end = instance_span(self.text, self.connect.instances[name])
        opening = self.text.index("(", start, end) + 1
        self.edits.append((opening, opening, f".{pin}({net}),\n    "))
        if net.startswith(SPARE_PREFIX):
            self.lines.append(f"  wire {net};\n")

    def write(self, path):
        text = self.text
        for start, end, replacement in sorted(self.edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        position = text.rindex("endmodule")
        with open(path, "w") as handle:
            handle.write(text[:position] + "".join(self.lines) + text[position:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed DEF or flat Verilog netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", help="folder of the kit's cell models, for a netlist")
    parser.add_argument("--islands", default="b0a,fe0", help="island names, comma separated")
    parser.add_argument("--fault", choices=FAULTS,
                        help="spare-on-chain stitches the first spare flop between two chain flops, spare-clocked "
                             "puts its clock pin on the first flop's clock, unclocked ties that flop's clock pin low "
                             "and unstitched leaves it off its chain")
    parser.add_argument("--after", help="flop whose chain link the fault uses; by default the middle link")
    args = parser.parse_args()

    if not args.design.endswith(".def") and not args.models:
        raise SystemExit("add_spares: a netlist needs --models")
    try:
        with open(args.design) as handle:
            text = handle.read()
        design = DefDesign(text) if args.design.endswith(".def") else VerilogDesign(text, args.models)
    except (netlist.ParseError, OSError) as error:
        raise SystemExit(f"add_spares: {error}")
    existing = sorted(name for name in design.flops() if name.startswith(SPARE_PREFIX))

    links = sorted(design.links())
    if args.after:
        links = [link for link in links if link[0] == args.after]
    if not links:
        raise SystemExit("add_spares: no flop whose QN feeds the next flop's SI")
    before, after = links[len(links) // 2]

    link = f"{SPARE_PREFIX}link"
    if existing:
        # a layout with islands of its own: the faults use its first spare flop and tie net
        spare = [existing[0]]
        low = f"{SPARE_PREFIX}{re.match(SPARE_PREFIX + r'(.+)_[0-9]+$', existing[0]).group(1)}_lo"
        if args.fault == "spare-on-chain":
            design.move(existing[0], "SI", design.pin_net(before, "QN"))
            design.attach(existing[0], "QN", link)
        elif args.fault == "spare-clocked":
            design.move(existing[0], "CLK", design.pin_net(before, "CLK"))
    else:
        islands = args.islands.split(",")
        cells = [cell for island in islands for cell in island_cells(island)] + revision_cells()
        spare = next(cell for cell in cells if cell[1] == FLOP[0])
        low = f"{SPARE_PREFIX}{islands[0]}_lo"
        if args.fault == "spare-on-chain":
            spare[2]["SI"] = design.pin_net(before, "QN")
            spare[2]["QN"] = link
        elif args.fault == "spare-clocked":
            spare[2]["CLK"] = design.pin_net(before, "CLK")
        design.add(cells, before)

    if args.fault == "spare-on-chain":
        design.move(after, "SI", link)
        print(f"spare-on-chain: {spare[0]} between {before} and {after}")
    elif args.fault == "spare-clocked":
        print(f"spare-clocked: {spare[0]} on the clock of {before}")
    elif args.fault == "unclocked":
        design.move(before, "CLK", low)
        print(f"unclocked: {before} with its clock pin tied low")
    elif args.fault == "unstitched":
        design.move(after, "SI", design.pin_net(before, "SI"))
        print(f"unstitched: {before} left off, {after} reads its predecessor")
    design.write(args.out)
    if existing:
        print(f"used the layout's own {len(existing)} spare flops")
    else:
        flops = sum(1 for cell in cells if cell[1] == FLOP[0])
        print(f"added {len(cells)} spare cells in {len(islands)} islands and the revision, {flops} of them flops")


if __name__ == "__main__":
    sys.exit(main())
