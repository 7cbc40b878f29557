#!/usr/bin/env python3
import argparse
import sys

# figure, corner, gated
# Output paths are not gated: against a reference pin the timer credits the clock path that
# the launching register shares with that pin, which a delay against the ideal edge cannot carry.
ROWS = (
    ("setup", "SS", True),
    ("hold", "FF", True),
    ("input_setup", "SS", True),
    ("input_hold", "FF", True),
    ("output_setup", "SS", False),
    ("output_hold", "FF", False),
)


def read_results(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 3 or len(words) % 2 == 0:
                continue
            mode, source, corner = words[:3]
            for name, value in zip(words[3::2], words[4::2]):
                figures[(mode, source, corner, name)] = value
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--tolerance", type=float, default=1.0)
    args = parser.parse_args()

    try:
        figures = read_results(args.results)
    except OSError as error:
        print(f"error: {error}")
        print("compare_slack: FAIL")
        return 1

    failures = []
    print(f"{'mode':<7}{'figure':<14}{'corner':<8}{'committed':>11}{'view':>11}{'difference':>12}")
    for mode in args.modes:
        for name, corner, gated in ROWS:
            committed = figures.get((mode, "committed", corner, name))
            view = figures.get((mode, "view", corner, name))
            difference = ""
            if committed is None or view is None:
                failures.append(f"{mode} {name} at {corner}: no figure from the "
                                f"{'committed' if committed is None else 'view'} constraints")
            elif committed == "none" or view == "none":
                if committed != view:
                    failures.append(f"{mode} {name} at {corner}: paths in one set only")
            else:
                delta = float(view) - float(committed)
                difference = f"{delta:+.3f}"
                if gated and abs(delta) > args.tolerance:
                    failures.append(f"{mode} {name} at {corner}: differs by {delta:+.3f} ps")
            note = "" if gated else "  (not gated)"
            print(f"{mode:<7}{name:<14}{corner:<8}{committed or '-':>11}{view or '-':>11}{difference:>12}{note}")

    for failure in failures:
        print(f"error: {failure}")
    print(f"compare_slack: {'FAIL' if failures else 'PASS'} (tolerance {args.tolerance:g} ps)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
