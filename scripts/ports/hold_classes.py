#!/usr/bin/env python3
"""Hold buffers by class, from the traces of scripts/ports/hold_classes.tcl"""

import argparse
import collections


def read_trace(path):
    paths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            paths[fields[0]] = None if fields[1] == "none" else fields
    return paths


def port_kind(name):
    for kind, prefix in (("hdr", "hdr"), ("rw", "rw"), ("pass", "pass_"), ("ahb", "ahb_"), ("scan", "scan_in")):
        if name.startswith(prefix):
            return kind
    return "other"


def classify(fields):
    _, _, start, start_side, end, end_side = fields
    pin = end.rsplit("/", 1)[-1]
    if start_side == "port":
        kind = port_kind(start)
        return "scan input to chain" if kind == "scan" else f"input port ({kind}) to register"
    if end_side == "port":
        return "register to output port"
    if "slice" in (start_side, end_side):
        return "slice pin to register or back"
    if pin == "SI":
        return f"chain hop, {start_side} to {end_side}"
    if start.startswith("u_ahb.") and not end.startswith("u_ahb."):
        return "bus domain to core"
    return "register to register"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("traces", nargs="+", help="one trace a mode; a buffer counts in the mode of its least slack")
    args = parser.parse_args()
    modes = [read_trace(path) for path in args.traces]
    counts = collections.Counter()
    for name in modes[0]:
        traced = [mode.get(name) for mode in modes if mode.get(name)]
        if not traced:
            counts["no hold path"] += 1
            continue
        counts[classify(min(traced, key=lambda fields: float(fields[1])))] += 1
    for kind, count in counts.most_common():
        print(f"{count:7,d}  {kind}")
    print(f"{sum(counts.values()):7,d}  hold buffers")


if __name__ == "__main__":
    main()
