#!/usr/bin/env python3
"""Sign-off figures of both levels"""

import argparse
import json
import sys

FIGURES = ("bench_header_to_rewrite_cycles", "bench_mbist_cycles", "bench_packet_interval_cycles",
           "cell_area_um2", "core_area_um2", "die_area_um2", "excepted_endpoints", "exceptions",
           "hold_slack_ns", "ir_drop_mv", "ir_drop_pct", "max_delays_ns", "period_ns", "placed_cells",
           "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um")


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
        for name in FIGURES:
            if name not in figures:
                print(f"FAILED signoff_csv: {path} has no figure {name}")
                sys.exit(1)
            rows.append((report["top"], name, figures[name]))

    # Write one row a figure. Sign-off's record check reads the file as bare
    # columns, so the file carries no line on its generator; runs/ names it.
    with open(arguments.out, "w") as handle:
        handle.write("name,figure,value\n")
        for level, name, value in rows:
            handle.write(f"{level},{name},{value}\n")
    print(f"Wrote {len(rows)} figures to {arguments.out} from: {', '.join(notes)}")


if __name__ == "__main__":
    main()
