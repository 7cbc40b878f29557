"""Reader of the chain listing that the clock tree stage writes (build/flow/reports/scan_chains.txt)."""
import re
import sys


def read_chains(path):
    """Chains by index, each with its clock, declared length and flops in shift order; exits on
    any line it does not understand or a chain whose flops do not match its length."""
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            match = re.match(r"^chain (\d+) clock (\w+) length (\d+)$", line.strip())
            if match:
                current = int(match.group(1))
                chains[current] = {"clock": match.group(2), "length": int(match.group(3)), "flops": []}
            elif current is None or not line.startswith("  "):
                sys.exit(f"{path}: line not understood: {line.rstrip()}")
            else:
                chains[current]["flops"].append(line.strip())
    if sorted(chains) != list(range(len(chains))) or not chains:
        sys.exit(f"{path}: chains not numbered from 0")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"{path}: chain {index} lists {len(chain['flops'])} flops, declares {chain['length']}")
    return chains
