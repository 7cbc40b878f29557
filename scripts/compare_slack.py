#!/usr/bin/env python3
import argparse
import sys

# figure, corner, gated
# Output paths are not gated: against a reference pin the timer credits the clock path that
# the launching register shares with that pin, which a delay against the ideal edge cannot carry.
ROWS = (
    ("clk_period", "SS", True),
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
            if len(words) < 4 or len(words) % 2 == 1:
                continue
            grade, mode, source, corner = words[:4]
            for name, value in zip(words[4::2], words[5::2]):
                figures[(grade, mode, source, corner, name)] = value
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results")
    parser.add_argument("--grades", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--tolerance", type=float, default=1.0)
    args = parser.parse_args()

    try:
        figures = read_results(args.results)
    except OSError as error:
        print(f"error: {error}")
        print("compare_slack: FAIL")
        return 1

    failures = []
    width = max(len("grade"), *(len(grade) for grade in args.grades)) + 2
    print(f"{'grade':<{width}}{'mode':<7}{'figure':<14}{'corner':<8}{'committed':>11}{'view':>11}{'difference':>12}")
    for grade in args.grades:
        for mode in args.modes:
            for name, corner, gated in ROWS:
                if corner not in args.corners:
                    continue
                committed = figures.get((grade, mode, "committed", corner, name))
                view = figures.get((grade, mode, "view", corner, name))
                label = f"{grade} {mode} {name} at {corner}"
                difference = ""
                if committed is None or view is None:
                    failures.append((grade, f"{label}: no figure from the "
                                            f"{'committed' if committed is None else 'view'} constraints"))
                elif committed == "none" or view == "none":
                    if committed != view:
                        failures.append((grade, f"{label}: paths in one set only"))
                else:
                    delta = float(view) - float(committed)
                    difference = f"{delta:+.3f}"
                    if gated and abs(delta) > args.tolerance:
                        failures.append((grade, f"{label}: differs by {delta:+.3f} ps"))
                note = "" if gated else "  (not gated)"
                print(f"{grade:<{width}}{mode:<7}{name:<14}{corner:<8}{committed or '-':>11}{view or '-':>11}"
                      f"{difference:>12}{note}")

    for grade, failure in failures:
        print(f"error: {failure}")
    for grade in args.grades:
        verdict = "FAIL" if any(failed == grade for failed, _ in failures) else "PASS"
        period = figures.get((grade, "func", "committed", "SS", "clk_period"), "-")
        print(f"{grade} (clk {period} ps): {verdict}")
    print(f"compare_slack: {'FAIL' if failures else 'PASS'} (tolerance {args.tolerance:g} ps)")
    return 1 if failures else 0

if __name__ == "__main__":
    sys.exit(main())
