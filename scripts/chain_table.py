#!/usr/bin/env python3
"""Print the integration notes' chain table from a chain listing of the flow."""
import argparse

from chain_listing import read_chains

parser = argparse.ArgumentParser()
parser.add_argument("listing")
args = parser.parse_args()

chains = read_chains(args.listing)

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
