#!/usr/bin/env python3
"""Static drop per rail from a sign-off report against the block's share of the supply.

usage: ir_share.py REPORT_JSON --max VDD=2.67 --max VSS=1.99
Exit 0 when every rail is within its bound, 1 when one is not, 2 when the report can't be read.
"""
import argparse
import json
import re
import sys

ITEM = re.compile(r"^drop/(\w+)$")
TEXT = re.compile(r"^([0-9.]+) % ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--max", action="append", required=True, metavar="NET=PCT")
    args = parser.parse_args()

    bounds = {}
    for entry in args.max:
        net, _, value = entry.partition("=")
        try:
            bounds[net] = float(value)
        except ValueError:
            print(f"error: bad bound {entry}")
            return 2

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"error: no ir check in {args.report}: {error}")
        return 2

    drops = {}
    for item in items:
        name = ITEM.match(item.get("name", ""))
        value = TEXT.match(item.get("text", ""))
        if not name or not value:
            print(f"error: unread ir item: {item}")
            return 2
        drops[name.group(1)] = float(value.group(1))

    status = 0
    for net, bound in bounds.items():
        if net not in drops:
            print(f"error: no drop reported for {net}")
            return 2
        verdict = "pass" if drops[net] <= bound else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"{verdict} {net}: {drops[net]:.4f} % (at most {bound})")
    return status


if __name__ == "__main__":
    sys.exit(main())
