#!/usr/bin/env python3
"""Port register clocks and hold buffers"""
import argparse
import collections
import math
import statistics
import sys

# Sign-off's window for registers on port paths, 5% of the period on this kit
WINDOWS = {"func": 0.05 * 740.7, "mbist": 0.05 * 740.7, "shift": 0.05 * 10000.0}


def fail(message):
    print(f"FAILED port clocks: {message}")
    sys.exit(1)


def read_lines(path, fields):
    rows = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                parts = line.split()
                if not parts:
                    continue
                if len(parts) not in fields:
                    fail(f"{path} line {number}: cannot read '{line.strip()}'")
                rows.append(parts)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} is empty")
    return rows


def kinds(text):
    if not text.endswith("-"):
        fail(f"kind list '{text}' does not end in '-'")
    return set(filter(None, text[:-1].split(",")))


def buffer_class(back, forward):
    """Where a buffer sits, from the startpoints behind it and the endpoints ahead of it."""
    ports = {kind for kind in back if kind.startswith("in_")}
    if "SI" in forward or "out_scan" in forward or "in_scan" in back:
        return "scan chain (scan input of a flop)"
    if any(kind.startswith("out_") for kind in forward):
        return "register to output port"
    if "slice" in back or "slice" in forward:
        return "slice pin to register or back"
    if ports and "shifted" in back:
        return "input port or input register to register"
    if ports:
        return "input port to register"
    if "shifted" in back:
        return "input register to register"
    return "register to register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--structure", required=True, help="prefix of the structural files")
    parser.add_argument("--runs", nargs="*", default=[], help="MODE_CORNER=PREFIX, slow and fast of func first; none for the counts alone")
    parser.add_argument("--margin", type=float, default=8.0, help="hold margin that the repair keeps (ps)")
    parser.add_argument("--shifts", default="5,10,15,20,25,30", help="branch shifts at the slow corner (ps)")
    arguments = parser.parse_args()

    # Count cells by name prefix
    census = read_lines(arguments.structure + ".census", (3,))
    print("port clocks: cells by name prefix and kind")
    for prefix, what, count in census:
        print(f"  {prefix:12s} {what:12s} {count:>7s}")
    print(f"  total {sum(int(count) for _, _, count in census)} cells, slices included")

    # Sort hold buffers by where they sit
    sides = {row[0]: (kinds(row[2]), kinds(row[3])) for row in read_lines(arguments.structure + ".buffers", (4,))}
    classes = collections.Counter(buffer_class(*sides[name]) for name in sides if name.startswith(("hold", "eco_hold")))
    held = sum(classes.values())
    print(f"\nport clocks: {held} hold buffers by where they sit")
    for label, count in classes.most_common():
        print(f"  {label:48s} {count:6d}")
    if not arguments.runs:
        return

    # Group registers by the data ports they take or feed
    groups = {}
    for name, back, forward in read_lines(arguments.structure + ".registers", (3,)):
        back = kinds(back)
        forward = kinds(forward)
        is_input = "in_data" in back
        is_output = "out_data" in forward
        groups[name.replace("\\", "")] = "both" if is_input and is_output else "input" if is_input else "output" if is_output else "other"

    # Measure clock arrival against the mean at each corner
    offsets = {}
    for item in arguments.runs:
        run, _, prefix = item.partition("=")
        arrival = {}
        for name, clocks, early, late, *_ in read_lines(prefix + ".clocks", (4, 5, 6)):
            if "core_clk" in kinds(clocks) or "scan_clk" in kinds(clocks):
                arrival[name.replace("\\", "")] = (float(early) + float(late)) / 2
        if not arrival:
            fail(f"{run}: no register on the core or scan clock")
        mean = statistics.mean(arrival.values())
        offsets[run] = ({name: time - mean for name, time in arrival.items()}, mean, len(arrival))
    print("\nport clocks: clock arrival against the mean (ps), midway between early and late")
    for run, (offset, mean, count) in offsets.items():
        print(f"  {run}: mean {mean:.1f} ps over {count} registers")
        for group in ("input", "output", "both", "other"):
            values = [value for name, value in offset.items() if groups.get(name) == group]
            if values:
                print(f"    {group:7s} {len(values):5d} registers, from {min(values):6.1f} to {max(values):6.1f}, "
                      f"mean {statistics.mean(values):6.1f}")

    # Find the largest shift within the window. A shift made by cells scales with
    # each corner's latency, and the mean follows the registers that move.
    slow_run = arguments.runs[0].partition("=")[0]
    slow_mean = offsets[slow_run][1]

    def moved(run, shift, outputs_move):
        offset, mean, count = offsets[run]
        scale = mean / slow_mean
        output_shift = shift if outputs_move else 0.0
        inputs = sum(1 for name in offset if groups.get(name) == "input")
        outputs = sum(1 for name in offset if groups.get(name) == "output")
        moved_mean = (-shift * inputs + output_shift * outputs) * scale / count
        result = {}
        for name, value in offset.items():
            group = groups.get(name)
            if group == "input":
                value -= shift * scale
            elif group == "output":
                value += output_shift * scale
            result[name] = value - moved_mean
        return result

    def largest(outputs_move):
        best = 0.0
        binding = ""
        for step in range(1, 121):
            shift = step * 0.5
            for run in offsets:
                window = WINDOWS[run.split("_")[0]]
                for name, value in moved(run, shift, outputs_move).items():
                    if groups.get(name) != "other" and abs(value) > window:
                        return best, f"{name} ({groups[name]}, {run}) at {value:.1f} ps"
            best = shift
        return best, "nothing within 60 ps"

    # Count the hold buffers that a shift spares. A buffer goes only if its worst hold
    # path keeps the margin in every mode and corner without it and the ones taken before it.
    paths = {}
    for item in arguments.runs:
        run, _, prefix = item.partition("=")
        paths[run] = [row for row in read_lines(prefix + ".paths", (2, 4, 5)) if len(row) > 2]

    def spared(shift, outputs_move, order):
        keep = set()
        seen = set()
        output_shift = shift if outputs_move else 0.0
        for run, rows in paths.items():
            offset, mean, count = offsets[run]
            scale = mean / slow_mean
            inputs = sum(1 for name in offset if groups.get(name) == "input")
            outputs = sum(1 for name in offset if groups.get(name) == "output")
            # Ports count from the mean, which follows the registers that move
            move = {"input": -shift * scale, "output": output_shift * scale,
                    "port": (-shift * inputs + output_shift * outputs) * scale / count}
            chains = {}
            for row in rows:
                name, slack, start, end = row[:4]
                chain = row[4].split(",") if len(row) == 5 else []
                delays = dict(zip(chain[0::2], (float(value) for value in chain[1::2])))
                seen.add(name)
                start_group = groups.get(start.rsplit("/", 1)[0].replace("\\", ""), "port" if "/" not in start else "slice")
                end_group = groups.get(end.rsplit("/", 1)[0].replace("\\", ""), "port" if "/" not in end else "slice")
                gain = move.get(start_group, 0.0) - move.get(end_group, 0.0)
                chains[(start, end, tuple(sorted(delays.items())))] = (float(slack) + gain - arguments.margin, delays)
            for room, delays in chains.values():
                for name, delay in sorted(delays.items(), key=lambda item: item[1], reverse=(order == "slowest")):
                    if delay <= room:
                        room -= delay
                    else:
                        keep.add(name)
        return len(seen - keep), len(seen)

    print(f"\nport clocks: hold buffers spared with a {arguments.margin:.1f} ps margin, taking the slowest first and the fastest first")
    for outputs_move, label in ((True, "input branch earlier, output branch later"), (False, "input branch earlier alone")):
        best, binding = largest(outputs_move)
        print(f"port clocks: {label}: at most {best:.1f} ps at the slow corner; the next step puts {binding}")
        shifts = [0.0] + [float(value) for value in arguments.shifts.split(",") if float(value) < best] + [best]
        for shift in shifts:
            fewest, traced = spared(shift, outputs_move, "slowest")
            most, _ = spared(shift, outputs_move, "fastest")
            print(f"  shift {shift:5.1f} ps at the slow corner: {fewest:6d} to {most:6d} of {traced} traced hold buffers")


if __name__ == "__main__":
    main()
