#!/usr/bin/env python3
"""Compare per-run port traces of the design against a reference build, value change by value change."""

import argparse
import re
import sys
from pathlib import Path

# data ports and the signal that qualifies them
QUALIFIERS = {
    "l2_addr": "l2_valid",
    "l2_data": "l2_valid",
    "l2_byte_en": "l2_valid",
    "quad_color": "quad_valid",
    "quad_coverage": "quad_valid",
    "quad_x": "quad_valid",
    "quad_y": "quad_valid",
    "quad_layer_mask": "quad_valid",
    "apb_prdata": "apb_pready",
    "apb_pslverr": "apb_pready",
}

PORT_LINE = re.compile(r"^\s*(?:input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)\s*,?\s*$")
TRACE_LINE = re.compile(r"^(\d+) (\w+) ([0-9a-fA-FxXzZ]+)$")


class TraceError(Exception):
    pass


def design_ports(rtl):
    text = rtl.read_text()
    header = text[: text.index(");")]
    ports = [m.group(1) for line in header.splitlines() if (m := PORT_LINE.match(line))]
    if not ports:
        raise TraceError(f"no ports found in {rtl}")
    return ports


def read_trace(path, ports):
    """Value changes as a list of (time, {port: value}), the last value in a time step winning."""
    if not path.is_file():
        raise TraceError(f"{path} not found")
    steps = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = TRACE_LINE.match(line)
        if not match:
            raise TraceError(f"{path}:{number}: unparsed line {line!r}")
        time, port, value = int(match.group(1)), match.group(2), match.group(3).lower()
        if port not in ports:
            raise TraceError(f"{path}:{number}: {port} is not a port of the design")
        steps.setdefault(time, {})[port] = value

    current = {}
    changes = []
    for time in sorted(steps):
        changed = {port: value for port, value in steps[time].items() if current.get(port) != value}
        current.update(changed)
        if changed:
            changes.append((time, changed))
    missing = [port for port in ports if port not in current]
    if missing:
        raise TraceError(f"{path}: no value for {', '.join(missing)}")
    return changes


def compare(reference, trial):
    """Differences as (time, cycle, port, reference value, trial value, qualifier low in both)."""
    ref_steps = dict(reference)
    trial_steps = dict(trial)
    ref_state = {}
    trial_state = {}
    cycle = 0
    differences = []
    for time in sorted(set(ref_steps) | set(trial_steps)):
        ref_changed = ref_steps.get(time, {})
        trial_changed = trial_steps.get(time, {})
        ref_state.update(ref_changed)
        trial_state.update(trial_changed)
        if ref_changed.get("clk") == "1":
            cycle += 1
        for port in sorted(set(ref_changed) | set(trial_changed)):
            if ref_state.get(port) == trial_state.get(port):
                continue
            qualifier = QUALIFIERS.get(port)
            idle = qualifier is not None and ref_state.get(qualifier) == "0" and trial_state.get(qualifier) == "0"
            differences.append((time, cycle, port, ref_state.get(port), trial_state.get(port), idle))
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, required=True, help="top module source, for the port list")
    parser.add_argument("--reference", type=Path, required=True, help="folder of reference traces")
    parser.add_argument("--trial", type=Path, required=True, help="folder of traces to check")
    parser.add_argument("--runs", type=Path, required=True, help="file of run names, one a line")
    parser.add_argument("--labels", default="reference,trial")
    args = parser.parse_args()
    ref_label, trial_label = args.labels.split(",")

    try:
        ports = design_ports(args.rtl)
        runs = [line.strip() for line in args.runs.read_text().splitlines() if line.strip()]
        if not runs:
            raise TraceError(f"no runs listed in {args.runs}")
        total_cycles = 0
        total_changes = 0
        clock_changes = 0
        total_differences = 0
        total_idle = 0
        idle_ports = set()
        first = None
        for run in runs:
            reference = read_trace(args.reference / f"{run}.trace", ports)
            trial = read_trace(args.trial / f"{run}.trace", ports)
            cycles = sum(1 for _, changed in reference if changed.get("clk") == "1")
            changes = sum(len(changed) for _, changed in reference)
            differences = compare(reference, trial)
            idle = [d for d in differences if d[5]]
            total_cycles += cycles
            total_changes += changes
            clock_changes += sum(len(changed.keys() & {"clk", "pclk"}) for _, changed in reference)
            total_differences += len(differences)
            total_idle += len(idle)
            idle_ports.update(d[2] for d in idle)
            verdict = "equal" if not differences else f"{len(differences)} differences ({len(idle)} on data ports while their valid was low)"
            print(f"{run}: {cycles} cycles, {changes} port value changes, {verdict}")
            if differences:
                time, cycle, port, ref_value, trial_value, in_idle = differences[0]
                note = f", {QUALIFIERS[port]} low in both" if in_idle else ""
                print(f"  first difference at {time} ps (clk cycle {cycle}): {port} {ref_label} {ref_value}, {trial_label} {trial_value}{note}")
                if first is None:
                    first = (run, differences[0])
    except (TraceError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("port trace: FAIL (the comparison could not run)")
        return 2

    print(f"{len(runs)} runs, {total_cycles} clk cycles, {total_changes} port value changes compared "
          f"({total_changes - clock_changes} besides clk and pclk)")
    if total_differences:
        if total_idle == total_differences:
            print(f"every difference is on a data port while its valid was low in both traces: {', '.join(sorted(idle_ports))}")
        run, (time, cycle, port, ref_value, trial_value, _) = first
        print(f"port trace: FAIL ({total_differences} differences, first in {run} at {time} ps on {port})")
        return 1
    print(f"port trace: PASS ({trial_label} equals {ref_label} at every port)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
