#!/usr/bin/env python3
"""Sign-off figures of both levels"""

import argparse
import json
import sys


def recorded_figures(report, path):
    """The figures that sign-off's record check compares: those its checks mark as recorded."""
    found = {}
    for name, check in report.get("checks", {}).items():
        for figure, entry in (check.get("figures") or {}).items():
            if not isinstance(entry, dict) or "recorded" not in entry or "value" not in entry:
                print(f"FAILED signoff_csv: {path}: figure {figure} of check {name} cannot be read")
                sys.exit(1)
            if entry["recorded"]:
                found[figure] = entry["value"]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("reports", nargs="+", help="report.json of each level's whole run")
    arguments = parser.parse_args()

    # Read each level's verdict and figures
    rows = []
    notes = []
    for path in arguments.reports:
        print(f"Reading {path}")
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            print(f"FAILED signoff_csv: cannot read {path}: {error}")
            sys.exit(1)
        figures = report.get("figures")
        if not report.get("top") or not isinstance(figures, dict) or not figures:
            print(f"FAILED signoff_csv: {path} has no design or no figures")
            sys.exit(1)
        if report.get("not_run"):
            print(f"FAILED signoff_csv: {path} is not a whole run (left out: {report['not_run']})")
            sys.exit(1)
        notes.append(f"{report['top']} {report.get('verdict')}")
        recorded = recorded_figures(report, path)
        if not recorded:
            print(f"FAILED signoff_csv: {path} marks no figure as recorded")
            sys.exit(1)
        for name in sorted(recorded):
            rows.append((report["top"], name, recorded[name]))

    # Write one row a figure. Sign-off's record check reads the file as bare
    # columns, so the file carries no line on its generator; runs/ names it.
    with open(arguments.out, "w") as handle:
        handle.write("name,figure,value\n")
        for level, name, value in rows:
            handle.write(f"{level},{name},{value}\n")
    print(f"Wrote {len(rows)} figures to {arguments.out} from: {', '.join(notes)}")


if __name__ == "__main__":
    main()
