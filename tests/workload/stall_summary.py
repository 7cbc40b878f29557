#!/usr/bin/env python3
"""Sum the stall counters of the eight banks and give the wait per conflict by cause."""

import re
import sys

FIELDS = ["evictions", "completed", "conflicts", "pipeline", "port", "draining", "start", "other_drain", "beat", "own_drain"]
BANK = re.compile(r"^STALLS bank " + " ".join(f"{name} (\\d+)" for name in FIELDS) + "$")
TOP = re.compile(r"^STALLS top quad_ready low with a quad offered (\d+)$")


def main():
    banks = []
    top = None
    for line in open(sys.argv[1]):
        line = line.rstrip("\n")
        if match := BANK.match(line):
            banks.append([int(value) for value in match.groups()])
        elif match := TOP.match(line):
            top = int(match.group(1))
        elif line.startswith("STALLS"):
            print(f"stall summary: unparsed line {line!r}")
            return 1
    if len(banks) != 8 or top is None:
        print(f"stall summary: {len(banks)} bank lines and {'a' if top is not None else 'no'} top line, expected 8 and one")
        return 1
    total = {name: sum(bank[index] for bank in banks) for index, name in enumerate(FIELDS)}
    print(f"quad_ready low with a quad offered: {top} cycles")
    print(f"evictions {total['evictions']}, tiles completed {total['completed']}, slot conflicts {total['conflicts']}")
    print("eviction queue head held, cycles summed over the banks:")
    for name in FIELDS[3:]:
        print(f"  {name}: {total[name]}")
    if total["conflicts"] == 0:
        print("no slot conflict")
        return 0
    per_conflict = total["draining"] / total["conflicts"]
    print(f"held on a draining slot per conflict: {per_conflict:.1f} cycles "
          f"(start {total['start'] / total['conflicts']:.1f}, other drain {total['other_drain'] / total['conflicts']:.1f}, "
          f"own beat on the link {total['beat'] / total['conflicts']:.1f}, own reads {total['own_drain'] / total['conflicts']:.1f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
