#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

MIN_SPARES = 500
MAX_DISTANCE_UM = 30.0
MAX_PAIR_UM = 2.0
REVISION = 0x01
SHOWN_DISTANCES = 50
HISTOGRAM_STEP_UM = 5.0

ISLAND_CELL = re.compile(r"spare_(b[0-7][a-z]|fe\d+|xbar\d+|link\d+|regs\d+)_(\d\d|tielo|tiehi)")
REVISION_SPARE = re.compile(r"spare_rev(\d)")
REVISION_TIE = re.compile(r"u_regs\.u_revision\.g_bit\[(\d+)\]\.(?:\w+\.)*u_tie")
ISLAND_FUNCTIONS = {"INV": 2, "BUF": 1, "NAND2": 1, "NOR2": 1, "AND2": 1, "OR2": 1, "XOR2": 1, "XNOR2": 1,
                    "AO22": 1, "OA22": 1, "AOI21": 1, "OAI21": 1, "SDFH": 2}
GATED_KINDS = ("bank", "regs")
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP", "ENDCAP PRE", "ENDCAP POST",
                    "ENDCAP TOPLEFT", "ENDCAP TOPRIGHT", "ENDCAP BOTTOMLEFT", "ENDCAP BOTTOMRIGHT"}
SUPPLY_USES = ("POWER", "GROUND")
ROTATED = ("E", "W", "FE", "FW")

failures = []


class DefError(Exception):
    pass


class Cell:
    __slots__ = ("width", "height", "kind", "signals")

    def __init__(self, width, height, kind, signals):
        self.width = width
        self.height = height
        self.kind = kind
        self.signals = signals


class Component:
    __slots__ = ("master", "status", "x", "y", "orient")

    def __init__(self, master, status, x, y, orient):
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.components = {}
        self.nets = {}
        self.special = {}
        self.pin_nets = defaultdict(list)
        self.sections = set()


def report(ok, item, summary):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {summary}")
    if not ok:
        failures.append(item)


def error(item, text):
    print(f"error: {item}: {text}")


def plain(name):
    return name.replace("\\", "")


def function(master):
    base = master.split("_ASAP7")[0]
    match = re.match(r"(.+?)x(p?\d+)$", base)
    return match.group(1) if match else base


def read_lef(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        macros = re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M)
        if not macros:
            raise DefError(f"{path}: no MACRO read")
        for name, body in macros:
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            if size is None or kind is None:
                raise DefError(f"{path}: MACRO {name} has no SIZE or CLASS")
            signals = []
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
                if not use or use.group(1) not in SUPPLY_USES:
                    signals.append(pin)
            cells[name] = Cell(float(size.group(1)), float(size.group(2)), " ".join(kind.group(1).split()), signals)
    return cells


def statements(lines, section, path):
    words = []
    first = 0
    for number, line in lines:
        tokens = line.split()
        if not words:
            if not tokens:
                continue
            if tokens == ["END", section]:
                return
            if tokens[0] != "-":
                raise DefError(f"{path}:{number}: cannot read {line.strip()[:80]!r} in {section}")
            first = number
        words.extend(tokens)
        if words[-1] == ";":
            yield first, words
            words = []
    raise DefError(f"{path}: {section} has no END {section}")


def read_component(words, number, path):
    if len(words) < 4:
        raise DefError(f"{path}:{number}: short component statement")
    status, x, y, orient = "UNPLACED", None, None, None
    index = 3
    try:
        while words[index] != ";":
            if words[index] != "+":
                raise DefError(f"{path}:{number}: cannot read {words[index]!r} in {words[1]}")
            key = words[index + 1]
            if key in ("PLACED", "FIXED", "FIRM", "COVER"):
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise DefError(f"{path}:{number}: cannot read the location of {words[1]}")
                status, x, y, orient = key, int(words[index + 3]), int(words[index + 4]), words[index + 6]
                index += 7
            else:
                index += 2
                while words[index] not in ("+", ";"):
                    index += 1
    except (IndexError, ValueError):
        raise DefError(f"{path}:{number}: cannot read component {words[1]}")
    return plain(words[1]), Component(words[2], status, x, y, orient)


def read_nets(lines, section, path, table):
    current = None
    connecting = False
    for number, line in lines:
        if current is None:
            tokens = line.split()
            if not tokens:
                continue
            if tokens == ["END", section]:
                return
            if tokens[0] != "-" or len(tokens) < 2:
                raise DefError(f"{path}:{number}: cannot read {line.strip()[:80]!r} in {section}")
            name = plain(tokens[1])
            if name in table:
                raise DefError(f"{path}:{number}: net {name} given twice")
            current = table[name] = []
            connecting = True
            rest = tokens[2:]
        elif connecting:
            rest = line.split()
        else:
            if line.rstrip().endswith(";"):
                current = None
            continue
        index = 0
        while index < len(rest):
            token = rest[index]
            if token == "(":
                try:
                    close = rest.index(")", index)
                except ValueError:
                    raise DefError(f"{path}:{number}: unclosed connection")
                if close - index < 3:
                    raise DefError(f"{path}:{number}: cannot read connection {' '.join(rest[index:close + 1])}")
                current.append((plain(rest[index + 1]), plain(rest[index + 2])))
                index = close + 1
            elif token == "+":
                connecting = False
                if rest[-1] == ";":
                    current = None
                break
            elif token == ";" and index == len(rest) - 1:
                current = None
                break
            else:
                raise DefError(f"{path}:{number}: cannot read {token!r} among the connections")
    raise DefError(f"{path}: {section} has no END {section}")


def read_def(path):
    layout = Layout()
    declared = {}
    ended = False
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout.units = int(words[3])
            elif key == "DIEAREA" and len(words) >= 10:
                layout.die = tuple(int(words[index]) for index in (2, 3, 6, 7))
            elif key in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) == 3 and words[2] == ";":
                declared[key] = int(words[1])
                layout.sections.add(key)
                if key == "COMPONENTS":
                    for first, statement in statements(lines, key, path):
                        name, component = read_component(statement, first, path)
                        if name in layout.components:
                            raise DefError(f"{path}:{first}: component {name} given twice")
                        layout.components[name] = component
                else:
                    read_nets(lines, key, path, layout.nets if key == "NETS" else layout.special)
            elif words == ["END", "DESIGN"]:
                ended = True
    if not ended:
        raise DefError(f"{path}: no END DESIGN, the file is cut short")
    if layout.units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    missing = [key for key in ("COMPONENTS", "NETS", "SPECIALNETS") if key not in layout.sections]
    if missing:
        raise DefError(f"{path}: no {' or '.join(missing)} section")
    counts = {"COMPONENTS": len(layout.components), "NETS": len(layout.nets), "SPECIALNETS": len(layout.special)}
    for key, count in counts.items():
        if count != declared[key]:
            raise DefError(f"{path}: {key} declares {declared[key]}, {count} read")
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst != "PIN" and inst not in layout.components:
                raise DefError(f"{path}: net {net} names {inst}, which is no component")
            layout.pin_nets[(inst, pin)].append(net)
    return layout


class Design:
    """A layout's cells sorted into island spares, revision spares and ties, design cells and the rest."""

    def __init__(self, layout, cells, directions):
        self.layout = layout
        self.cells = cells
        self.directions = directions
        self.scale = 1.0 / layout.units
        self.islands = defaultdict(dict)
        self.revision_spares = {}
        self.revision_ties = {}
        self.strays = []
        self.standard = []
        self.physical = 0
        self.macros = 0
        for name, component in layout.components.items():
            cell = cells[component.master]
            if name.startswith("spare_"):
                island = ISLAND_CELL.fullmatch(name)
                revision = REVISION_SPARE.fullmatch(name)
                if island:
                    self.islands[island.group(1)][island.group(2)] = name
                elif revision:
                    self.revision_spares[int(revision.group(1))] = name
                else:
                    self.strays.append(name)
                continue
            tie = REVISION_TIE.fullmatch(name)
            if tie:
                self.revision_ties[int(tie.group(1))] = name
            if cell.kind in PHYSICAL_CLASSES:
                self.physical += 1
            elif cell.kind.startswith("CORE"):
                self.standard.append(name)
            else:
                self.macros += 1

    def spares(self):
        names = [name for island in self.islands.values() for name in island.values()]
        return names + list(self.revision_spares.values()) + self.strays

    def size(self, name):
        component = self.layout.components[name]
        cell = self.cells[component.master]
        if component.orient in ROTATED:
            return cell.height, cell.width
        return cell.width, cell.height

    def box(self, name):
        component = self.layout.components[name]
        width, height = self.size(name)
        x, y = component.x * self.scale, component.y * self.scale
        return x, y, x + width, y + height

    def centre(self, name):
        llx, lly, urx, ury = self.box(name)
        return (llx + urx) / 2, (lly + ury) / 2

    def area(self, name):
        cell = self.cells[self.layout.components[name].master]
        return cell.width * cell.height

    def pins(self, name, direction):
        master = self.layout.components[name].master
        pins = netlist.master_pins(self.directions, master)
        if pins is None:
            raise DefError(f"no cell model gives the pin directions of {master}")
        signals = self.cells[master].signals
        unknown = [pin for pin in signals if pin not in pins]
        if unknown:
            raise DefError(f"the cell model of {master} lacks pins {', '.join(unknown)}")
        return [pin for pin in signals if pins[pin] == direction]


def island_kind(island):
    if island.startswith("b"):
        return "bank"
    return re.match(r"[a-z]+", island).group(0)


def check_count(design):
    spares = design.spares()
    island_cells = sum(len(island) for island in design.islands.values())
    by_function = defaultdict(lambda: [0, 0.0])
    by_master = defaultdict(lambda: [0, 0.0])
    for name in spares:
        master = design.layout.components[name].master
        for table, key in ((by_function, function(master)), (by_master, master)):
            table[key][0] += 1
            table[key][1] += design.area(name)

    print("spares by function")
    print("  function    cells  area (um2)")
    for key, (count, area) in sorted(by_function.items()):
        print(f"  {key:<10} {count:6d} {area:11.3f}")
    print("spares by master")
    print("  master                     cells  area (um2)")
    for key, (count, area) in sorted(by_master.items()):
        print(f"  {key:<26} {count:6d} {area:11.3f}")

    for name in design.strays:
        error("count", f"{name} fits neither an island name nor a revision spare name")
    total_area = sum(area for _, area in by_function.values())
    standard = len(design.standard) + len(spares)
    unplaced = sum(1 for name in design.standard if design.layout.components[name].status == "UNPLACED")
    share = 100.0 * len(spares) / standard if standard else 0.0
    placed = f"{unplaced:,} of them unplaced" if unplaced else "all placed"
    summary = (f"{len(spares)} spare cells, {island_cells} of them in {len(design.islands)} islands (at least "
               f"{MIN_SPARES}), {len(design.revision_spares)} revision spares; {share:.2f}% of {standard:,} "
               f"standard cells without taps, end caps, fillers and decaps ({placed}); "
               f"spare area {total_area:.3f} um2")
    report(island_cells >= MIN_SPARES and not design.strays, "count", summary)


def check_contents(design):
    problems = 0
    banks = Counter()
    kinds = Counter()
    for island, members in sorted(design.islands.items()):
        kind = island_kind(island)
        kinds[kind] += 1
        if kind == "bank":
            banks[int(island[1])] += 1
        wanted = dict(ISLAND_FUNCTIONS)
        if kind in GATED_KINDS:
            wanted["ICG"] = 1
        functions = Counter(function(design.layout.components[name].master)
                            for slot, name in members.items() if slot not in ("tielo", "tiehi"))
        short = [f"{key} ({functions[key]} of {count})" for key, count in sorted(wanted.items())
                 if functions[key] < count]
        if short:
            error("contents", f"island {island} lacks {', '.join(short)}")
            problems += 1
        for slot, tie in (("tielo", "TIELO"), ("tiehi", "TIEHI")):
            name = members.get(slot)
            if name is None or function(design.layout.components[name].master) != tie:
                error("contents", f"island {island} has no {tie} cell spare_{island}_{slot}")
                problems += 1
        low = members.get("tielo")
        nets = design.layout.pin_nets.get((low, "L"), []) if low else []
        inputs = [(name, pin) for slot, name in members.items() if slot != "tielo"
                  for pin in design.pins(name, "input")]
        tied = sum(1 for pin in inputs if len(nets) == 1 and design.layout.pin_nets.get(pin) == nets)
        if tied != len(inputs) or not inputs:
            error("contents", f"island {island}: its low tie reaches {tied} of {len(inputs)} inputs")
            problems += 1

    for bank in range(8):
        if banks[bank] < 2:
            error("contents", f"bank {bank} has {banks[bank]} islands, at least 2 wanted")
            problems += 1
    for kind in ("fe", "xbar", "link", "regs"):
        if kinds[kind] == 0:
            error("contents", f"no {kind} island")
            problems += 1
    counts = ", ".join(f"{kind} {kinds[kind]}" for kind in ("bank", "fe", "xbar", "link", "regs"))
    report(design.islands and not problems, "contents",
           f"{len(design.islands)} islands ({counts}), banks 0 to 7 with {min(banks[b] for b in range(8))} to "
           f"{max(banks[b] for b in range(8))} islands each, {problems} misses")


def nearest_island(boxes, x, y):
    best, where = None, None
    for island, (llx, lly, urx, ury) in boxes:
        distance = max(llx - x, 0.0, x - urx) + max(lly - y, 0.0, y - ury)
        if best is None or distance < best:
            best, where = distance, island
    return best, where


def island_boxes(design):
    boxes = []
    for island, members in sorted(design.islands.items()):
        corners = [design.box(name) for name in members.values()
                   if design.layout.components[name].status != "UNPLACED"]
        if corners:
            boxes.append((island, (min(c[0] for c in corners), min(c[1] for c in corners),
                                   max(c[2] for c in corners), max(c[3] for c in corners))))
    return boxes


def check_distance(design):
    boxes = island_boxes(design)
    if not boxes:
        report(False, "distance", "no island is placed, so no distance was measured")
        return
    served = Counter()
    distances = []
    unplaced = 0
    for name in design.standard:
        if design.layout.components[name].status == "UNPLACED":
            unplaced += 1
            continue
        x, y = design.centre(name)
        distance, island = nearest_island(boxes, x, y)
        served[island] += 1
        distances.append((distance, name, island))

    print("islands")
    print("  island  cells   llx (um)  lly (um)  urx (um)  ury (um)  area (um2)  nearest for")
    area = {island: sum(design.area(name) for name in members.values()) for island, members in design.islands.items()}
    for island, (llx, lly, urx, ury) in boxes:
        print(f"  {island:<7} {len(design.islands[island]):5d} {llx:10.3f} {lly:9.3f} {urx:9.3f} {ury:9.3f}"
              f" {area[island]:11.3f} {served[island]:12,d}")

    total = len(distances) + unplaced
    if not distances:
        error("distance", f"no design cell is placed, {unplaced:,} unplaced")
        report(False, "distance", f"no design cell is placed ({unplaced:,} unplaced), so no distance was measured; "
               "the check needs a placed layout")
        return
    if unplaced:
        error("distance", f"{unplaced:,} of {total:,} design cells are unplaced, the check needs a placed layout")
    distances.sort(reverse=True)
    over = [entry for entry in distances if entry[0] > MAX_DISTANCE_UM]
    for distance, name, island in over[:SHOWN_DISTANCES]:
        error("distance", f"{name} is {distance:.3f} um from island {island}, the nearest")
    if len(over) > SHOWN_DISTANCES:
        error("distance", f"{len(over) - SHOWN_DISTANCES} more cells over {MAX_DISTANCE_UM:g} um")

    values = sorted(entry[0] for entry in distances)
    print("distance to the nearest island")
    print("  from (um)  to (um)   cells")
    edges = [0.0]
    while edges[-1] < MAX_DISTANCE_UM:
        edges.append(edges[-1] + HISTOGRAM_STEP_UM)
    inside = bisect.bisect_right(values, 0.0)
    print(f"  {'inside':>9} {'':>8} {inside:7,d}")
    for low, high in zip(edges, edges[1:]):
        count = bisect.bisect_right(values, high) - bisect.bisect_right(values, low)
        print(f"  {low:9.1f} {high:8.1f} {count:7,d}")
    print(f"  {MAX_DISTANCE_UM:9.1f} {'over':>8} {len(values) - bisect.bisect_right(values, MAX_DISTANCE_UM):7,d}")
    percentiles = ", ".join(f"p{p} {values[min(len(values) - 1, int(p / 100 * len(values)))]:.2f}"
                            for p in (50, 90, 99))
    worst, name, island = distances[0]
    if unplaced:
        report(False, "distance", f"{unplaced:,} of {total:,} design cells are unplaced, so the layout is not placed; "
               f"the {len(distances):,} placed ones lie within {worst:.3f} um ({name} to island {island})")
        return
    report(not over, "distance", f"{len(distances):,} design cells, largest {worst:.3f} um ({name} to island {island}), "
           f"{percentiles} um, {len(over)} over {MAX_DISTANCE_UM:g} um")


def tie_value(design, name):
    kind = design.cells[design.layout.components[name].master].kind
    return {"CORE TIEHIGH": 1, "CORE TIELOW": 0}.get(kind)


def check_revision(design):
    problems = 0
    bits = sorted(design.revision_ties)
    if bits != list(range(8)):
        error("revision", f"revision ties for bits {bits}, bits 0 to 7 wanted")
        problems += 1
    extra = sorted(set(design.revision_spares) - set(range(8)))
    if extra:
        error("revision", f"revision spares for bits {extra} beyond bit 7")
        problems += 1
    print("revision pairs")
    print("  bit  tie  spare  distance (um)")
    worst = 0.0
    value = 0
    paired = 0
    for bit in bits:
        tie = design.revision_ties[bit]
        spare = design.revision_spares.get(bit)
        tie_bit = tie_value(design, tie)
        if tie_bit is None:
            error("revision", f"{tie} is {design.layout.components[tie].master}, no tie cell")
            problems += 1
            continue
        value |= tie_bit << bit
        if tie_bit != (REVISION >> bit) & 1:
            error("revision", f"{tie} ties bit {bit} to {tie_bit}, revision 0x{REVISION:02X} wants {1 - tie_bit}")
            problems += 1
        if spare is None:
            error("revision", f"bit {bit} has no spare tie spare_rev{bit}")
            problems += 1
            continue
        spare_bit = tie_value(design, spare)
        if spare_bit != 1 - tie_bit:
            error("revision", f"{spare} is {design.layout.components[spare].master}, not the opposite of {tie}")
            problems += 1
        for name in (tie, spare):
            if design.layout.components[name].status != "FIXED":
                error("revision", f"{name} is {design.layout.components[name].status}, not FIXED")
                problems += 1
        if design.layout.components[tie].x is None or design.layout.components[spare].x is None:
            continue
        (tie_x, tie_y), (spare_x, spare_y) = design.centre(tie), design.centre(spare)
        distance = abs(tie_x - spare_x) + abs(tie_y - spare_y)
        worst = max(worst, distance)
        print(f"  {bit:3d}  {tie_bit:3d}  {'-' if spare_bit is None else spare_bit:>5}  {distance:13.3f}")
        if distance > MAX_PAIR_UM:
            error("revision", f"{spare} is {distance:.3f} um from {tie}, more than {MAX_PAIR_UM:g} um")
            problems += 1
        elif spare_bit == 1 - tie_bit:
            paired += 1
    report(not problems, "revision", f"{len(bits)} revision ties reading 0x{value:02X}, {paired} of them within "
           f"{MAX_PAIR_UM:g} um of their opposite spare, largest distance {worst:.3f} um, {problems} misses")


def check_unchanged(design, reference):
    problems = 0

    def breach(text):
        nonlocal problems
        error("unchanged", text)
        problems += 1

    # placement against the reference
    scale = reference.layout.units / design.layout.units
    watched = set(reference.spares()) | set(reference.revision_ties.values())
    present = set(design.spares()) | set(design.revision_ties.values())
    for name in sorted(watched):
        old = reference.layout.components[name]
        new = design.layout.components.get(name)
        if new is None:
            breach(f"{name} removed, reference {old.master}")
            continue
        if new.master != old.master:
            breach(f"{name} resized or replaced: {new.master}, reference {old.master}")
        if (new.x, new.y) != (old.x, old.y) and None not in (new.x, old.x):
            breach(f"{name} moved to ({new.x * design.scale:.3f}, {new.y * design.scale:.3f}), reference "
                   f"({old.x * reference.scale:.3f}, {old.y * reference.scale:.3f})")
        if new.orient != old.orient:
            breach(f"{name} orientation {new.orient}, reference {old.orient}")
        if new.status != "FIXED" or old.status != "FIXED":
            breach(f"{name} is {new.status}, reference {old.status}, both must be FIXED")
    for name in sorted(present - watched):
        breach(f"{name} added, not in the reference")
    if scale != 1:
        breach(f"database units {design.layout.units}, reference {reference.layout.units}")
    placement = problems

    # connections
    pin_nets = design.layout.pin_nets
    for island, members in sorted(design.islands.items()):
        low = members.get("tielo")
        nets = pin_nets.get((low, "L"), []) if low else []
        if len(nets) != 1:
            breach(f"island {island}: its tie-low output is on {len(nets)} nets, one wanted")
            continue
        tie_net = nets[0]
        inputs = set()
        for slot, name in sorted(members.items()):
            if slot == "tielo":
                continue
            for pin in design.pins(name, "input"):
                inputs.add((name, pin))
                on = pin_nets.get((name, pin), [])
                if on != [tie_net]:
                    breach(f"{name}/{pin} is on {', '.join(on) or 'no net'}, not the tie net {tie_net}")
        for inst, pin in design.layout.nets[tie_net]:
            if (inst, pin) != (low, "L") and (inst, pin) not in inputs:
                breach(f"tie net {tie_net} of island {island} reaches {inst}/{pin}, outside the island's inputs")
    for name in sorted(design.spares()):
        for pin in design.pins(name, "output"):
            if name.endswith("_tielo"):
                continue
            on = pin_nets.get((name, pin), [])
            if on:
                breach(f"spare output {name}/{pin} is on net {', '.join(on)}, it must be open")
    spares = set(design.spares())
    for net, connections in design.layout.special.items():
        for inst, pin in connections:
            if inst in spares and pin in design.cells[design.layout.components[inst].master].signals:
                breach(f"{inst}/{pin} is on the supply net {net}")

    # revision ties keep their loads
    for bit, name in sorted(design.revision_ties.items()):
        for pin in design.pins(name, "output"):
            on = pin_nets.get((name, pin), [])
            if len(on) != 1:
                breach(f"revision tie {name}/{pin} drives {len(on)} nets, one wanted")
                continue
            loads = [(inst, other) for inst, other in design.layout.nets[on[0]] if (inst, other) != (name, pin)]
            drivers = [f"{inst}/{other}" for inst, other in loads
                       if inst != "PIN" and other in design.pins(inst, "output")]
            if not loads:
                breach(f"revision tie {name}/{pin} is alone on net {on[0]}")
            if drivers:
                breach(f"revision tie net {on[0]} is also driven by {', '.join(drivers)}")
    report(not problems, "unchanged", f"{len(watched)} spares and revision ties of the reference, "
           f"{placement} placement and {problems - placement} connection breaches")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="DEF whose spares are the reference, the floorplan's")
    parser.add_argument("--layout", required=True, help="DEF under test")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models, for pin directions")
    args = parser.parse_args()

    try:
        cells = read_lef(args.lef)
        directions = netlist.cell_directions(args.models)
        layouts = {}
        for role, path in (("reference", args.reference), ("layout", args.layout)):
            layouts[role] = read_def(path)
            layout = layouts[role]
            unknown = sorted({c.master for c in layout.components.values() if c.master not in cells})
            if unknown:
                raise DefError(f"{path}: masters without a LEF: {', '.join(unknown[:10])}")
            print(f"{role} {path}: {len(layout.components):,} components, {len(layout.nets):,} nets")
        reference = Design(layouts["reference"], cells, directions)
        design = Design(layouts["layout"], cells, directions)
        print(f"layout cells: {len(design.standard):,} standard cells, {len(design.spares())} spares, "
              f"{design.physical:,} physical cells, {design.macros} macros")

        check_count(design)
        check_contents(design)
        check_distance(design)
        check_revision(design)
        check_unchanged(design, reference)
    except (DefError, netlist.ParseError, OSError) as problem:
        print(f"FAIL read: {problem}")
        print("FAIL check_spares")
        return 2

    print(f"{'FAIL' if failures else 'PASS'} check_spares")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
