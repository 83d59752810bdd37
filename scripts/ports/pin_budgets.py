#!/usr/bin/env python3
"""Spine share at the slice pins"""
import argparse
import fnmatch
import math
import sys

PERIOD = 740.7
SETUP_UNCERTAINTY = 22.0
HOLD_UNCERTAINTY = 8.0

# Budget groups and their pin classes
GROUPS = [
    ("headers in", "input", 300, [("hdr_data", ["hdr_data*"]), ("hdr_valid, hdr_last", ["hdr_valid", "hdr_last"]),
                                  ("rw_ready", ["rw_ready"])]),
    ("rewrites out", "output", 400, [("rw_data", ["rw_data*"]),
                                     ("rw_valid and sideband", ["rw_valid", "rw_punt", "rw_reason*", "rw_strip*"]),
                                     ("hdr_ready", ["hdr_ready"])]),
    ("table and MBIST in", "input", 220, [("tbl_", ["tbl_*"]), ("bist_", ["bist_*"]), ("mbist_mode", ["mbist_mode"])]),
    ("table and MBIST out", "output", 250, [("tbl_ready", ["tbl_ready"]), ("bist_idle, bist_fail", ["bist_idle", "bist_fail*"])]),
    ("reset", "input", 200, [("rst_n", ["rst_n"])]),
]


def fail(message):
    print(f"FAILED pin budgets: {message}")
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def read_run(path):
    """Pins of one mode and corner: spine share, slice side, hold side and far register offset."""
    pins = {}
    means = {}
    untimed = 0
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            fields = line.split()
            where = f"{path} line {count}"
            if not fields:
                continue
            if fields[0] == "mean":
                means[fields[1]] = number(fields[3], where)
            elif fields[0] == "untimed":
                untimed += 1
            elif fields[0] == "pin" and len(fields) >= 4:
                slice_name, port, direction = fields[1:4]
                values = 5 if direction == "input" else 4
                if len(fields) not in (6 + values, 7 + values):
                    fail(f"{where}: cannot read '{line.strip()}'")
                mean = number(fields[4], where)
                far = fields[5 + values]
                offset = number(fields[6 + values], where) if len(fields) == 7 + values else None
                if offset is None:
                    fail(f"{where}: no register found at the spine end of {slice_name}/{port}")
                gate = "_gate" in far
                if direction == "input":
                    late, early, tolerance = (number(fields[index], where) for index in (7, 8, 9))
                    share = late - mean
                    entry = {"share": share, "hold": early - mean, "room": tolerance - mean}
                    entry["fixed"] = share - offset if offset is not None and not gate else share
                elif direction == "output":
                    required, required_early, arrival = (number(fields[index], where) for index in (5, 6, 7))
                    share = PERIOD + mean - SETUP_UNCERTAINTY - required
                    entry = {"share": share, "hold": required_early - HOLD_UNCERTAINTY - mean,
                             "room": PERIOD - SETUP_UNCERTAINTY - (arrival - mean)}
                    entry["fixed"] = share + offset if offset is not None and not gate else share
                else:
                    fail(f"{where}: unknown direction {direction}")
                entry.update(direction=direction, slice=slice_name, port=port, far=far, offset=offset)
                pins[(slice_name, port)] = entry
            else:
                fail(f"{where}: cannot read '{line.strip()}'")
    if "top" not in means or not pins:
        fail(f"{path} has no mean or no pins")
    return pins, means, untimed


def classify(port, patterns):
    base = port.split("[")[0]
    return any(fnmatch.fnmatch(port, pattern) or fnmatch.fnmatch(base, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", nargs="+", required=True, help="MODE_CORNER=FILE")
    parser.add_argument("--margin", type=float, default=None, help="margin to add to the normalized worst (ps)")
    parser.add_argument("--sdc", default=None, help="write each pin's budget to this SDC (needs --margin)")
    parser.add_argument("--as-placed", action="store_true",
                        help="take each share where its far register sits, not moved to the mean")
    parser.add_argument("--loads", default=None, help="external load of each slice output on the routed top (slice_loads.tcl)")
    parser.add_argument("--load-sdc", default=None, help="write each output's load to this SDC (needs --loads)")
    parser.add_argument("--source", default="", help="the run that the shares come from, for the SDC's header")
    arguments = parser.parse_args()

    runs = {}
    for item in arguments.runs:
        name, _, path = item.partition("=")
        print(f"pin budgets: reading {name} from {path}")
        runs[name] = read_run(path)
        pins, means, untimed = runs[name]
        print(f"pin budgets: {name}: {len(pins)} pins timed, {untimed} untimed, mean arrival top {means['top']:.1f} ps, "
              + ", ".join(f"{key} {value:.1f}" for key, value in means.items() if key != "top"))

    # Check that every pin has one class
    for name, (pins, _, _) in runs.items():
        for (slice_name, port), entry in pins.items():
            found = [label for _, direction, _, classes in GROUPS for label, patterns in classes
                     if classify(port, patterns) and direction == entry["direction"]]
            if len(found) != 1:
                fail(f"{name}: {slice_name}/{port} is in {len(found)} budget classes")

    # Report the worst pin of each class at each corner
    for group, direction, budget, classes in GROUPS:
        print(f"\n{group} ({direction} budget {budget} ps)")
        for label, patterns in classes:
            line = f"  {label:24s}"
            for corner in ("slow", "fast"):
                chosen = [(name, entry) for name, (pins, _, _) in runs.items() if name.endswith(corner)
                          for (slice_name, port), entry in pins.items()
                          if classify(port, patterns) and entry["direction"] == direction]
                if not chosen:
                    fail(f"no pin of class {label} at the {corner} corner")
                name, worst = max(chosen, key=lambda item: item[1]["share"])
                fixed = max(entry["fixed"] for _, entry in chosen if entry["fixed"] is not None)
                room = min(entry["room"] for _, entry in chosen)
                if direction == "input":
                    hold = min(entry["hold"] for _, entry in chosen)
                else:
                    hold = max(entry["hold"] for _, entry in chosen)
                line += (f" | {corner}: share {worst['share']:6.1f} at {worst['slice']}/{worst['port']} "
                         f"({name}, far register {worst['offset']} ps from the mean), at the mean {fixed:6.1f}, "
                         f"slice room {room:6.1f}, hold side {hold:6.1f}")
            print(line)

    # Propose budgets over the worst share at the mean. The far register is
    # moved to the mean first, since the margin covers its place in the window.
    if arguments.margin is None:
        return
    print(f"\nproposal: margin {arguments.margin:.1f} ps over the worst share at the slow corner, far register at the mean")
    for group, direction, budget, classes in GROUPS:
        for label, patterns in classes:
            chosen = [entry for name, (pins, _, _) in runs.items() if name.endswith("slow")
                      for (slice_name, port), entry in pins.items()
                      if classify(port, patterns) and entry["direction"] == direction]
            worst = max(chosen, key=lambda entry: entry["share"])
            fixed = max(entry["fixed"] for entry in chosen)
            proposed = 5 * math.ceil((fixed + arguments.margin) / 5)
            rooms = {}
            for entry in chosen:
                rooms[entry["port"]] = min(rooms.get(entry["port"], 1e9), entry["room"])
            short = sorted(port for port, room in rooms.items() if room < proposed)
            tightest = min(rooms.values())
            shares = {}
            for entry in chosen:
                shares[entry["port"]] = max(shares.get(entry["port"], -1e9), entry["fixed"])
            crowded = sum(1 for port in rooms if rooms[port] - shares[port] < arguments.margin)
            print(f"proposal: {group:20s} {label:24s} {direction:6s} now {budget:3d} ps, worst {worst['share']:6.1f} "
                  f"({worst['slice']}/{worst['port']}), at the mean {fixed:6.1f}, proposed {proposed:3d} ps, "
                  f"slice room at least {tightest:6.1f}, {len(short)} of {len(rooms)} pins with less room than proposed, "
                  f"{crowded} with less than the margin over their own share")

    if arguments.sdc:
        write_sdc(arguments, runs)
    if arguments.load_sdc:
        write_load_sdc(arguments)


def write_load_sdc(arguments):
    """Each output's load: the worst over the four slices of the top's wire and
    input pins on its net, rounded up to a whole fF."""
    if not arguments.loads:
        fail("--load-sdc needs --loads")
    loads = {}
    with open(arguments.loads) as handle:
        for count, line in enumerate(handle, 1):
            fields = line.split()
            where = f"{arguments.loads} line {count}"
            if len(fields) != 4 or "/" not in fields[0]:
                fail(f"{where}: cannot read '{line.strip()}'")
            port = fields[0].split("/", 1)[1]
            loads[port] = max(loads.get(port, 0.0), number(fields[3], where))
    if not loads:
        fail(f"{arguments.loads} has no loads")
    by_load = {}
    for port, value in loads.items():
        by_load.setdefault(max(1, math.ceil(value)), []).append(port)
    lines = [
        "# Slice output loads, from the top's nets at the slice pins on the routed top",
        f"# Generated by scripts/ports/pin_budgets.py from {arguments.source or arguments.loads}; do not edit.",
        "# Load: the worst over the four slices of the wire and input pins that the",
        "# output drives at the top, rounded up to a whole fF. Sourced by",
        "# gw_slice.common.sdc after its load on every output, before any port budget.",
    ]
    for value in sorted(by_load):
        ports = sorted(by_load[value], key=port_key)
        for start in range(0, len(ports), 8):
            lines.append(f"set_load {value} [get_ports {{{' '.join(ports[start:start + 8])}}}]")
    with open(arguments.load_sdc, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"loads: {len(loads)} outputs, {min(by_load)} to {max(by_load)} fF; written {arguments.load_sdc}")


def write_sdc(arguments, runs):
    """Each pin's budget. Max: its worst share at the slow corner over the slices
    and modes, plus the margin, rounded up to 5 ps, and never below its class's
    budget of the plan. Min: at an input the earliest arrival after the slice's
    mean over every run, less the margin; at an output the latest time after the
    mean that the spine's registers need the old value, plus the margin, as a
    negative delay; both rounded down to 5 ps."""
    lines = [
        "# Slice port budgets for each pin, from the spine's share on the routed top",
        f"# Generated by scripts/ports/pin_budgets.py from {arguments.source or 'the runs below'}; do not edit.",
        "# Max: worst share at SS over the four slices in func and mbist, "
        + ("far register where it sits," if arguments.as_placed else "far register at the mean,"),
        f"# plus {arguments.margin:.1f} ps, rounded up to 5 ps; at least the class's budget.",
        f"# Min: at an input the earliest arrival after the slice's mean in any run, less",
        f"# {arguments.margin:.1f} ps; at an output the spine's hold need after the mean, plus",
        f"# {arguments.margin:.1f} ps, as a negative delay; both rounded down to 5 ps.",
        "# Sourced by gw_slice.core.sdc after the class budgets, so each line replaces",
        "# its pins' delays.",
    ]
    for name in sorted(runs):
        lines.append(f"#   {name}")
    summary = []
    for group, direction, budget, classes in GROUPS:
        for label, patterns in classes:
            shares = {}
            holds = {}
            for name, (pins, _, _) in runs.items():
                for (slice_name, port), entry in pins.items():
                    if not (classify(port, patterns) and entry["direction"] == direction):
                        continue
                    if direction == "input":
                        holds[port] = min(holds.get(port, 1e9), entry["hold"])
                    else:
                        holds[port] = max(holds.get(port, -1e9), entry["hold"])
                    if name.endswith("slow"):
                        value = entry["share"] if arguments.as_placed else entry["fixed"]
                        shares[port] = max(shares.get(port, -1e9), value)
            if not shares:
                fail(f"no pin of class {label} at the slow corner")
            by_budget = {}
            for port, share in shares.items():
                high = max(budget, 5 * math.ceil((share + arguments.margin) / 5))
                if direction == "input":
                    low = 5 * math.floor((holds[port] - arguments.margin) / 5)
                else:
                    low = 5 * math.floor(-(holds[port] + arguments.margin) / 5)
                by_budget.setdefault((high, low), []).append(port)
            command = "set_input_delay" if direction == "input" else "set_output_delay"
            highs = [key[0] for key in by_budget]
            lows = [key[1] for key in by_budget]
            lines.append("")
            lines.append(f"# {label}: {len(shares)} pins, class budget {budget} ps, "
                         f"max {min(highs)} to {max(highs)} ps, min {min(lows)} to {max(lows)} ps")
            for high, low in sorted(by_budget):
                ports = sorted(by_budget[(high, low)], key=port_key)
                for start in range(0, len(ports), 8):
                    chunk = " ".join(ports[start:start + 8])
                    lines.append(f"{command} {{*}}$outside -max {high} [get_ports {{{chunk}}}]")
                    lines.append(f"{command} {{*}}$outside -min {low} [get_ports {{{chunk}}}]")
            summary.append((label, direction, budget, min(highs), max(highs), min(lows), max(lows), len(shares)))
    with open(arguments.sdc, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for label, direction, budget, low, high, min_low, min_high, count in summary:
        print(f"sdc: {label:24s} {direction:6s} class {budget} ps, max {low} to {high} ps, "
              f"min {min_low} to {min_high} ps over {count} pins")
    print(f"sdc: written {arguments.sdc}")


def port_key(port):
    base, _, index = port.partition("[")
    return (base, int(index.rstrip("]")) if index else -1)


if __name__ == "__main__":
    main()
