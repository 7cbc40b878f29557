#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

UTILIZATION_TARGET = 0.53
UTILIZATION_BAND = 0.02
ASPECT_TARGET = 1.5
ASPECT_TOLERANCE = 0.01
CLOCK_CORNER_UM = 5.0
CENTRE_TOLERANCE_UM = 10.0
TOP_SIGNAL_LAYER = 7
# macros sit within one M4 track pitch of their edge, so their pins land on tracks
EDGE_TOLERANCE_UM = 0.048
SUPPLY_LAYER = 9
SETTINGS = ["die_width", "die_height", "core_x", "core_y", "core_sites", "core_rows", "site_width",
            "row_height", "front_end_width", "macro_halo", "line_pair_gap", "scan_chains", "scan_pclk_chain",
            "scan_max_length", "sync_first_stages", "signal_layers", "tech_lef", "cell_lefs", "macro_lefs"]
ASYNC_PORTS = {"rst_n", "presetn"}
NORTH_PORTS = ["flush_*", "status_*", "apb_*", "rst_n", "presetn", "pclk", "scan_*", "test_mode"]
# planned orientation by row and macro
ORIENTATION = {
    ("north", "u_line_lo"): "FS", ("north", "u_line_hi"): "N", ("north", "u_tag"): "FS",
    ("south", "u_line_lo"): "N", ("south", "u_line_hi"): "FS", ("south", "u_tag"): "N",
}
# spare cells are named by this prefix and stay off the chains and the clock tree
SPARE_PREFIX = "spare_"
MACRO_NAME = re.compile(r"g_bank\[(\d)\]\.u_bank\.u_tile_store\.(u_line_lo|u_line_hi|u_tag)\.u_macro$")

failures = 0


def report(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures += 1


def plain(name):
    return name.replace("\\", "")


def read_settings(path):
    script = f"source {{{os.path.abspath(path)}}}\n"
    for name in SETTINGS:
        script += f"puts \"{name}=[set {name}]\"\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL settings: {path} does not evaluate: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("=")
        values[key] = value
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4)) if place else None
        components[plain(name)] = (master, location)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not match:
            continue
        use = re.search(r"\+ USE (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", entry)
        location = (float(place.group(1)) / units, float(place.group(2)) / units) if place else None
        pins[plain(match.group(1))] = {
            "use": use.group(1) if use else "SIGNAL", "layers": layers, "location": location,
            "direction": direction.group(1) if direction else "INPUT"}

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        nets[plain(match.group(1))] = [(plain(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", entry)]
    return die, components, pins, nets


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan-def", help="DEF at floorplan, for the starting utilization")
    parser.add_argument("--chains", help="chain list written by the stitch")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    number = {key: float(settings[key]) for key in SETTINGS[:14]}
    sizes = read_lef_sizes(settings["cell_lefs"].split() + settings["macro_lefs"].split())
    die, components, pins, nets = read_def(args.def_file)

    core_llx, core_lly = number["core_x"], number["core_y"]
    core_urx = core_llx + number["core_sites"] * number["site_width"]
    core_ury = core_lly + number["core_rows"] * number["row_height"]
    core_area = (core_urx - core_llx) * (core_ury - core_lly)
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # outline
    aspect = die_width / die_height
    report(abs(aspect / ASPECT_TARGET - 1) <= ASPECT_TOLERANCE, "aspect",
           f"die {die_width:.3f} x {die_height:.3f} um, {aspect:.4f} against 1.5 within 1%")
    report(abs(die_width - number["die_width"]) < 0.001 and abs(die_height - number["die_height"]) < 0.001,
           "outline", "die matches the settings" if abs(die_width - number["die_width"]) < 0.001
           else f"die {die_width} x {die_height} um, settings {number['die_width']} x {number['die_height']} um")

    # Scan flops count at their plain twin's area, so the figure is that of the synthesized netlist.
    floorplan_components = read_def(args.floorplan_def)[1] if args.floorplan_def else components
    area = 0.0
    unknown = set()
    for master, _ in floorplan_components.values():
        if master.startswith("TAPCELL") or master.startswith("FILL") or master.startswith("DECAP"):
            continue
        twin = re.sub(r"^SDFHx(\d)", r"DFFHQNx\1", master)
        size = sizes.get(twin if twin in sizes else master)
        if size is None:
            unknown.add(master)
            continue
        area += size[0] * size[1]
    utilization = area / core_area
    report(not unknown and abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_BAND, "utilization",
           f"{100 * utilization:.1f}% of {core_area:.0f} um2 at floorplan, band 51% to 55%"
           + (f", masters without a size: {sorted(unknown)}" if unknown else ""))

    # macros
    macros = {}
    for name, (master, location) in components.items():
        match = MACRO_NAME.search(name)
        if master.startswith("fakeram") and match:
            macros[(int(match.group(1)), match.group(2))] = (master, location)
        elif master.startswith("fakeram"):
            report(False, "macro name", f"{name} is no bank's line or tag macro")
    report(len(macros) == 24, "macro count", f"{len(macros)} bank macros, 24 planned")
    boxes = []
    for (bank, role), (master, location) in sorted(macros.items()):
        if location is None:
            report(False, "macro placed", f"bank {bank} {role} is not placed")
            continue
        x, y, orient = location
        width, height = sizes[master]
        boxes.append((x, y, x + width, y + height))
        row = "north" if bank < 4 else "south"
        problems = []
        if orient != ORIENTATION[(row, role)]:
            problems.append(f"orientation {orient}, planned {ORIENTATION[(row, role)]}")
        at_edge = abs(y + height - core_ury) < EDGE_TOLERANCE_UM if row == "north" else abs(y - core_lly) < EDGE_TOLERANCE_UM
        line_lo = macros.get((bank, "u_line_lo"))
        if role == "u_line_hi" and line_lo and line_lo[1]:
            gap = (line_lo[1][1] - y - height if row == "north"
                   else y - line_lo[1][1] - sizes[line_lo[0]][1])
            at_edge = abs(gap - number["line_pair_gap"]) < EDGE_TOLERANCE_UM
        if not at_edge:
            problems.append(f"not at the {row} edge of the core (y {y:.3f} um)")
        column_llx = core_llx + number["front_end_width"] + (bank % 4) * (core_urx - core_llx - number["front_end_width"]) / 4
        if not column_llx - 0.06 <= x <= column_llx + (core_urx - core_llx - number["front_end_width"]) / 4 + 0.06 - width:
            problems.append(f"outside column {bank % 4} (x {x:.3f} um)")
        report(not problems, "macro place", f"bank {bank} {role} " + ("; ".join(problems) or f"{orient} at ({x:.3f}, {y:.3f})"))

    # halos free of cells
    halo = number["macro_halo"]
    intruders = []
    for name, (master, location) in components.items():
        if master.startswith("fakeram") or location is None or master not in sizes:
            continue
        x, y, _ = location
        width, height = sizes[master]
        for llx, lly, urx, ury in boxes:
            if x < urx + halo - 0.001 and x + width > llx - halo + 0.001 and y < ury + halo - 0.001 and y + height > lly - halo + 0.001:
                intruders.append(name)
                break
    report(not intruders, "macro halos", f"{len(intruders)} cells inside a {halo} um halo"
           + (f", such as {intruders[0]}" if intruders else ""))

    # pins by side and layer
    def side(pin):
        x, y = pin["location"]
        if abs(x - die[0]) < 0.5:
            return "west"
        if abs(x - die[2]) < 0.5:
            return "east"
        if abs(y - die[1]) < 0.5:
            return "south"
        if abs(y - die[3]) < 0.5:
            return "north"
        return "inside"

    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal_pins.items() if pin["location"] is None]
    report(not unplaced, "pins placed", f"{len(unplaced)} signal pins unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))
    placed = {name: pin for name, pin in signal_pins.items() if pin["location"] is not None}
    groups = [("quad_*", ["quad_*"], "west"), ("l2_*", ["l2_*"], "south"), ("north group", NORTH_PORTS, "north")]
    for label, patterns, edge in groups:
        members = {name: pin for name, pin in placed.items() if matches(re.sub(r"\[\d+\]$", "", name), patterns)}
        wrong = [name for name, pin in members.items() if side(pin) != edge]
        report(members and not wrong, f"pin side {label}", f"{len(members)} pins, {len(wrong)} off the {edge} edge"
               + (f", such as {wrong[0]}" if wrong else ""))
    quad = [pin["location"][1] for name, pin in placed.items() if name.startswith("quad_")]
    if quad:
        centre = (core_lly + core_ury) / 2
        mean = sum(quad) / len(quad)
        report(abs(mean - centre) <= CENTRE_TOLERANCE_UM, "quad pins centred",
               f"mean y {mean:.1f} um, front end centre {centre:.1f} um")
    link = [pin["location"][0] for name, pin in placed.items() if name.startswith("l2_")]
    if link:
        mean = sum(link) / len(link)
        root = core_llx + number["front_end_width"] + (core_urx - core_llx - number["front_end_width"]) / 2
        report(abs(mean - root) <= CENTRE_TOLERANCE_UM, "link pins centred",
               f"mean x {mean:.1f} um, middle of the bank array {root:.1f} um")
    north = [name for name, pin in placed.items() if matches(re.sub(r"\[\d+\]$", "", name), NORTH_PORTS)
             and pin["location"][0] > core_llx + number["front_end_width"] + 0.001]
    report(not north, "north pins above the front end", f"{len(north)} pins east of the front end strip"
           + (f", such as {north[0]}" if north else ""))
    clock = placed.get("clk")
    report(clock is not None and side(clock) == "north" and clock["location"][0] >= die[2] - CLOCK_CORNER_UM,
           "clock pin", f"clk at {clock['location'] if clock else None}, wanted on the north edge within "
           f"{CLOCK_CORNER_UM} um of the northeast corner")

    high = [name for name, pin in signal_pins.items()
            if any((layer_number(layer) or 0) > TOP_SIGNAL_LAYER for layer in pin["layers"])]
    report(not high, "signal pin layers", f"{len(high)} signal pins above M7" + (f", such as {high[0]}" if high else ""))
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    off = [name for name, pin in supplies.items() if any(layer_number(layer) != SUPPLY_LAYER for layer in pin["layers"])]
    report({"VDD", "VSS"} <= set(supplies) and not off, "supply pin layers",
           f"supply pins {sorted(supplies)}, {len(off)} not on M9")
    top = layer_number(settings["signal_layers"].split("-")[-1])
    report(top is not None and top <= TOP_SIGNAL_LAYER, "routing layers", f"signal layers {settings['signal_layers']}")

    check_scan(components, pins, nets, number, settings, args.chains)

    print(f"{'FAIL' if failures else 'PASS'} check_floorplan: {failures} misses")
    return 1 if failures else 0


def check_scan(components, pins, nets, number, settings, chain_file):
    loads = defaultdict(list)
    driver = {}
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
            elif pin in ("Y", "GCLK", "QN", "Q", "H", "L"):
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def upstream(inst, pin):
        """driver of an input pin, through buffers and inverters"""
        net = net_of.get((inst, pin))
        for _ in range(20):
            if net is None or net not in driver:
                return None
            source = driver[net]
            master = components.get(source[0], ("",))[0]
            if source[0] != "PIN" and re.match(r"(BUF|HB|INV|CKINV)", master):
                net = net_of.get((source[0], "A"))
                continue
            return source
        return None

    domain_of = {}

    def domain(inst):
        if inst in domain_of:
            return domain_of[inst]
        source = upstream(inst, "CLK")
        for _ in range(10):
            if source is None or source[0] == "PIN":
                break
            if components[source[0]][0].startswith("ICG"):
                source = upstream(source[0], "CLK")
            else:
                source = None
        domain_of[inst] = source[1] if source and source[0] == "PIN" else None
        return domain_of[inst]

    every_flop = [name for name, (master, _) in components.items() if master.startswith("SDFH")]
    spares = [name for name in every_flop if name.startswith(SPARE_PREFIX)]
    flops = [name for name in every_flop if not name.startswith(SPARE_PREFIX)]
    plain_flops = [name for name, (master, _) in components.items() if re.match(r"DFF|DHL|DLL", master)]
    report(not plain_flops, "scan flops", f"{len(flops)} scan flops, {len(plain_flops)} without scan"
           + (f", such as {plain_flops[0]}" if plain_flops else ""))
    unclocked = [name for name in flops if domain(name) is None]
    report(not unclocked, "every flop clocked", f"{len(unclocked)} scan flops clocked from no clock port"
           + (f", such as {unclocked[0]}" if unclocked else ""))

    # trace each chain from its scan input
    chains = []
    for index in range(int(number["scan_chains"])):
        chain = []
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        ended = False
        for _ in range(len(flops) + 1):
            frontier = [net]
            following = None
            for _ in range(6):
                nxt = []
                for current in frontier:
                    for inst, pin in loads.get(current, []):
                        if pin == "SI":
                            following = inst
                        elif pin == "A" and re.match(r"(BUF|HB|AND2)", components[inst][0]):
                            nxt.append(net_of.get((inst, "Y")))
                    if ("PIN", f"scan_out[{index}]") in nets.get(current, []):
                        ended = True
                if following or ended:
                    break
                frontier = nxt
            if ended or following is None or following in chain:
                break
            chain.append(following)
            net = net_of.get((following, "QN"))
        report(ended and chain, f"chain {index} traced", f"{len(chain)} flops from scan_in[{index}]"
               + ("" if ended else f", never reaches scan_out[{index}]"))
        chains.append(chain)

    stitched = {inst for chain in chains for inst in chain}
    missing = [inst for inst in flops if inst not in stitched]
    report(not missing, "every flop stitched", f"{len(missing)} scan flops on no chain"
           + (f", such as {missing[0]}" if missing else ""))

    # a spare flop's clock pin comes from a tie-low cell, and no chain holds it
    def tied_low(inst):
        source = upstream(inst, "CLK")
        return source is not None and source[0] != "PIN" and components[source[0]][0].startswith("TIELO")

    chained = [inst for inst in spares if inst in stitched]
    untied = [inst for inst in spares if not tied_low(inst)]
    detail = f"{len(spares)} skipped by prefix {SPARE_PREFIX}, {len(chained)} on a chain, {len(untied)} not tied low"
    if chained:
        detail += f", such as {chained[0]} on a chain"
    if untied:
        clock = domain(untied[0])
        detail += f", such as {untied[0]} " + (f"clocked from {clock}" if clock else "with no tie-low cell on its clock pin")
    report(not chained and not untied, "spare flops", detail)

    longest = max((len(chain) for chain in chains), default=0)
    report(longest <= number["scan_max_length"], "chain length", f"longest chain {longest} flops, at most 1,000")
    lengths = [len(chain) for chain in chains[:int(number["scan_pclk_chain"])] if chain]
    if lengths:
        report(max(lengths) - min(lengths) <= 1, "chains balanced", f"clk chains {min(lengths)} to {max(lengths)} flops")

    pclk_chain = int(number["scan_pclk_chain"])
    sync_names = settings["sync_first_stages"].split()
    for index, chain in enumerate(chains):
        domains = {domain(inst) for inst in chain}
        wanted = "pclk" if index == pclk_chain else "clk"
        report(domains <= {wanted}, f"chain {index} domain", f"clocks {sorted(d or 'none' for d in domains)}, wanted {wanted}")
        if not chain:
            continue
        last = chain[-1]
        by_name = any(re.search(rf"(^|\.){register}(\[|\$|$)", last) for register in sync_names)
        source = upstream(last, "D")
        crossing = source is not None and (
            (source[0] == "PIN" and source[1] in ASYNC_PORTS)
            or (source[0] != "PIN" and components[source[0]][0].startswith("SDFH") and domain(source[0]) != domain(last)))
        report(not by_name and not crossing, f"chain {index} end", f"ends on {last}"
               + (", a synchronizer's first stage" if by_name or crossing else ""))
    pclk_flops = [inst for inst in flops if domain(inst) == "pclk"]
    on_chain = set(chains[pclk_chain]) if len(chains) > pclk_chain else set()
    report(pclk_flops and set(pclk_flops) == on_chain, "pclk chain",
           f"{len(pclk_flops)} pclk flops, {len(on_chain & set(pclk_flops))} of them on chain {pclk_chain}, "
           f"{len(on_chain - set(pclk_flops))} other flops there")

    if chain_file and not os.path.exists(chain_file):
        report(False, "chain list", f"{chain_file} is missing")
    elif chain_file:
        listed = []
        with open(chain_file) as handle:
            for line in handle:
                if line.startswith("chain "):
                    listed.append([])
                elif line.startswith("  ") and listed:
                    listed[-1].append(line.strip())
        report(listed == chains, "chain list", f"{chain_file} " + ("matches the traced chains" if listed == chains
                                                                   else "differs from the traced chains"))


if __name__ == "__main__":
    sys.exit(main())
