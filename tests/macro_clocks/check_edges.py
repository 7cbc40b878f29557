#!/usr/bin/env python3
"""Clock edges at the SRAM macros over bench runs: every edge must carry an access.

Exit 1 when edges without an access are counted, 2 when a log can't be read as expected.
"""
import re
import sys

MACROS = 24

pattern = re.compile(r"^macro edges: (\S+)\.u_edges idle (\d+) access (\d+)$")
total_idle = 0
total_access = 0
for log in sys.argv[1:]:
    counts = {}
    with open(log) as handle:
        for line in handle:
            if not line.startswith("macro edges:"):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                print(f"{log}: unreadable line: {line.rstrip()}")
                sys.exit(2)
            counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if len(counts) != MACROS:
        print(f"{log}: {len(counts)} macros reported, {MACROS} expected")
        sys.exit(2)
    idle = sum(value[0] for value in counts.values())
    access = sum(value[1] for value in counts.values())
    worst = max(counts, key=lambda name: counts[name][0])
    note = f", most at {worst} ({counts[worst][0]})" if idle else ""
    print(f"{log}: {access} edges with an access, {idle} without{note}")
    total_idle += idle
    total_access += access

if not sys.argv[1:] or total_access == 0:
    print("no macro access in any run")
    sys.exit(2)
if total_idle:
    print(f"{total_idle} macro clock edges without an access, {total_access} with")
    sys.exit(1)
print(f"{total_access} macro clock edges, each with an access")
