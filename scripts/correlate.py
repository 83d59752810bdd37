#!/usr/bin/env python3
"""Flow slack against sign-off slack on the worst endpoints"""
import argparse
import os
import sys

SIDES = {"max": "setup", "min": "hold"}
CORNERS = {"slow": "SS", "fast": "FF"}


def fail(message):
    sys.exit(f"FAILED correlate: {message}")


def endpoint_name(text):
    return text.replace("\\", "")


def read_flow(path):
    """Worst slack of each endpoint for setup and hold, in ps, from the flow's list"""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    slacks = {"max": {}, "min": {}}
    references = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("# reference "):
                words = line.split()
                if len(words) != 4:
                    fail(f"{path} line {number} is not '# reference clock pin': {line.strip()}")
                references[words[2]] = endpoint_name(words[3])
                continue
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] not in slacks or not fields[3]:
                fail(f"{path} line {number} is not 'side check slack endpoint startpoint': {line.strip()}")
            try:
                slack = float(fields[2])
            except ValueError:
                fail(f"{path} line {number} has no slack: {line.strip()}")
            name = endpoint_name(fields[3])
            side = slacks[fields[0]]
            side[name] = min(slack, side.get(name, slack))
    if not slacks["max"] or not slacks["min"]:
        fail(f"{path} lacks setup or hold endpoints")
    return slacks, references


def read_signoff(path):
    """Worst slack of each endpoint for setup and hold, in ps, from sign-off's timing facts"""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    slacks = {"max": {}, "min": {}}
    references = {}
    worst = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in slacks or not fields[5]:
                    fail(f"{path} line {number} is not a slack line: {line.strip()}")
                try:
                    slack = float(fields[4]) * 1000.0
                except ValueError:
                    fail(f"{path} line {number} has no slack: {line.strip()}")
                name = endpoint_name(fields[5])
                side = slacks[fields[1]]
                side[name] = min(slack, side.get(name, slack))
            elif fields[0] == "worst":
                try:
                    worst[fields[1]] = float(fields[2]) * 1000.0
                except (IndexError, ValueError):
                    fail(f"{path} line {number} is not a worst slack line: {line.strip()}")
            elif fields[0] == "reference":
                if len(fields) != 4:
                    fail(f"{path} line {number} is not a reference line: {line.strip()}")
                references[fields[1]] = endpoint_name(fields[2])
            elif fields[0] == "end":
                ended = True
    if not ended:
        fail(f"{path} has no end line, so sign-off's timing did not finish")
    for side in slacks:
        if not slacks[side]:
            fail(f"{path} lists no {SIDES[side]} endpoint")
        if side not in worst:
            fail(f"{path} has no worst {SIDES[side]} slack")
        if abs(min(slacks[side].values()) - worst[side]) > 0.001:
            fail(f"{path} lists a worst {SIDES[side]} slack of {worst[side]:.3f} ps, and its endpoints "
                 f"{min(slacks[side].values()):.3f} ps")
    return slacks, references


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--flow", required=True, help="folder of the flow's lists, MODE_CORNER.tsv")
    parser.add_argument("--signoff", required=True, help="sign-off's folder of the level")
    parser.add_argument("--modes", default="func mbist shift")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--within", type=float, default=5.0, help="agreement in ps")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = []
    summary = []
    reference_lines = []
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            if corner not in CORNERS:
                fail(f"unknown corner {corner}")
            flow_path = os.path.join(arguments.flow, f"{mode}_{corner}.tsv")
            signoff_path = os.path.join(arguments.signoff, "timing", mode, CORNERS[corner], "sta.tsv")
            print(f"correlate: {arguments.level} {mode} {CORNERS[corner]}, reading {flow_path} and {signoff_path}")
            flow, flow_references = read_flow(flow_path)
            signoff, signoff_references = read_signoff(signoff_path)
            for clock in sorted(set(flow_references) | set(signoff_references)):
                ours = flow_references.get(clock, "none")
                theirs = signoff_references.get(clock, "none")
                reference_lines.append(f"{mode:6} {CORNERS[corner]:6} {clock:9} "
                                       f"{'same' if ours == theirs else 'differs'}: flow {ours}, sign-off {theirs}")
            for side, check in SIDES.items():
                worst = sorted(signoff[side].items(), key=lambda item: (item[1], item[0]))[:arguments.count]
                within = 0
                for name, signoff_slack in worst:
                    if name not in flow[side]:
                        fail(f"{flow_path} has no {check} slack for {name}, one of sign-off's "
                             f"{arguments.count} worst in {mode} at {CORNERS[corner]}")
                    flow_slack = flow[side][name]
                    difference = flow_slack - signoff_slack
                    if abs(difference) <= arguments.within:
                        within += 1
                    rows.append((mode, CORNERS[corner], check, name, flow_slack, signoff_slack, difference))
                differences = [row[6] for row in rows[-len(worst):]]
                summary.append((mode, CORNERS[corner], check, len(worst), within,
                                min(flow[side].values()), min(signoff[side].values()),
                                min(differences), max(differences)))

    # Write every row, then the summary
    with open(arguments.out, "w") as handle:
        handle.write("mode\tcorner\tcheck\tendpoint\tflow_ps\tsignoff_ps\tdifference_ps\n")
        for mode, corner, check, name, flow_slack, signoff_slack, difference in rows:
            handle.write(f"{mode}\t{corner}\t{check}\t{name}\t{flow_slack:.1f}\t{signoff_slack:.1f}\t{difference:+.1f}\n")
    total = sum(item[3] for item in summary)
    agreed = sum(item[4] for item in summary)
    lines = [f"{'mode':6} {'corner':6} {'check':5} {'ends':>5} {'within':>7} {'share':>6} "
             f"{'flow worst':>11} {'sign-off worst':>15} {'lowest diff':>12} {'highest diff':>13}"]
    for mode, corner, check, count, within, flow_worst, signoff_worst, lowest, highest in summary:
        lines.append(f"{mode:6} {corner:6} {check:5} {count:5d} {within:7d} {100.0 * within / count:5.1f}% "
                     f"{flow_worst:11.1f} {signoff_worst:15.1f} {lowest:+12.1f} {highest:+13.1f}")
    lines.append(f"{arguments.level}: {agreed} of {total} endpoints within {arguments.within:g} ps "
                 f"({100.0 * agreed / total:.1f}%)")
    lines.append("Registers that the port delays count from:")
    lines.extend(reference_lines)
    summary_path = os.path.splitext(arguments.out)[0] + ".summary.txt"
    with open(summary_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"correlate: wrote {arguments.out} and {summary_path}")


if __name__ == "__main__":
    main()
