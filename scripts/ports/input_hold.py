#!/usr/bin/env python3
"""Hold needed and given on input port paths, from scripts/ports/input_hold.tcl in each mode"""

import argparse
import collections
import statistics


def read(path):
    ends = {}
    with open(path) as handle:
        for line in handle:
            kind, end, slack, buffers, given = line.split()
            ends[end] = (kind, float(slack), int(buffers), float(given))
    return ends


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("modes", nargs="+", help="one output of input_hold.tcl a mode, at the same corner")
    args = parser.parse_args()
    modes = [read(path) for path in args.modes]
    for path, ends in zip(args.modes, modes):
        if not ends:
            raise SystemExit(f"FAILED input hold: no path in {path}")
    classes = collections.defaultdict(list)
    for end, (kind, _, buffers, given) in modes[0].items():
        slacks = [mode[end][1] for mode in modes if end in mode]
        needs = [mode[end][3] - mode[end][1] for mode in modes if end in mode]
        classes[kind].append((buffers, given, max(needs), min(slacks)))
    print("class endpoints buffers | given median | needed median, 95% | surplus least, 5%, median (ps)")
    for kind, rows in classes.items():
        given = [row[1] for row in rows]
        needed = [row[2] for row in rows]
        surplus = [row[3] for row in rows]
        print(f"{kind} {len(rows)} {sum(row[0] for row in rows)} | {statistics.median(given):.1f} | "
              f"{statistics.median(needed):.1f}, {percentile(needed, 0.95):.1f} | "
              f"{min(surplus):.1f}, {percentile(surplus, 0.05):.1f}, {statistics.median(surplus):.1f}")


if __name__ == "__main__":
    main()
