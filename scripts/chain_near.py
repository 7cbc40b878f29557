#!/usr/bin/env python3
"""Chains that hold a block's flops, and each chain's nearest flop to that block, from the
flow's chain listing and a placed DEF (distances in um, Manhattan, between cell origins)."""
import argparse
import re
import sys

from chain_listing import read_chains

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--listing", required=True, help="chain listing of the clock tree stage")
parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
parser.add_argument("--prefix", required=True, help="instance name prefix of the block, e.g. u_regs.")
args = parser.parse_args()

chains = read_chains(args.listing)

# placed cells
units = None
places = {}
in_components = False
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = re.match(r"^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
if units is None or not places:
    sys.exit(f"chain_near: {args.def_file}: no units or no placed component")

missing = [flop for chain in chains.values() for flop in chain["flops"] if flop not in places]
if missing:
    sys.exit(f"chain_near: {len(missing)} listed flops are not placed in {args.def_file}, first {missing[0]}")
block = [places[name] for name in places if name.startswith(args.prefix)]
block_flops = {flop for chain in chains.values() for flop in chain["flops"] if flop.startswith(args.prefix)}
if not block_flops:
    sys.exit(f"chain_near: no listed flop starts with {args.prefix}")

print(f"{len(block_flops)} flops of {args.prefix} on the chains, {len(block)} placed cells of {args.prefix}")
print("chain clock flops  block flops  nearest to the block (um)")
for index, chain in sorted(chains.items()):
    own = sum(1 for flop in chain["flops"] if flop.startswith(args.prefix))
    nearest = min(abs(places[flop][0] - x) + abs(places[flop][1] - y)
                  for flop in chain["flops"] if not flop.startswith(args.prefix)
                  for x, y in (places[name] for name in block_flops)) if own < len(chain["flops"]) else 0.0
    print(f"{index:5d} {chain['clock']:5s} {chain['length']:5d}  {own:11d}  {nearest / units:.1f}")
