#!/usr/bin/env python3
"""Print the integration notes' chain table from a chain listing of the flow."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("listing")
args = parser.parse_args()

chains = {}
current = None
with open(args.listing) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        match = re.match(r"^chain (\d+) clock (\w+) length (\d+)$", line.strip())
        if match:
            current = int(match.group(1))
            chains[current] = {"clock": match.group(2), "length": int(match.group(3)), "flops": []}
        elif current is None or not line.startswith("  "):
            sys.exit(f"{args.listing}: line not understood: {line.rstrip()}")
        else:
            chains[current]["flops"].append(line.strip())
if sorted(chains) != list(range(len(chains))) or not chains:
    sys.exit(f"{args.listing}: chains not numbered from 0")
for index, chain in chains.items():
    if len(chain["flops"]) != chain["length"]:
        sys.exit(f"{args.listing}: chain {index} lists {len(chain['flops'])} flops, declares {chain['length']}")

rows = [(str(index), chain["clock"], str(chain["length"]), f"``{chain['flops'][0]}``", f"``{chain['flops'][-1]}``")
        for index, chain in chains.items()]
header = ("Chain", "Clock", "Flops", "First flop (from scan_in)", "Last flop (to scan_out)")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = " ".join("=" * width for width in widths)
print(rule)
print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
