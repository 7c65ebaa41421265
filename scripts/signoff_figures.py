#!/usr/bin/env python3
"""Write the figures of sign-off reports as CSV (name,figure,value), for runs/signoff.csv.

usage: signoff_figures.py REPORT.json... > runs/signoff.csv

Each report is a build/signoff/LEVEL/report.json of a whole run. Only the figures named in
FIGURES are written, in that order for each report; a missing figure fails the script.
"""
import csv
import json
import sys

FIGURES = [
    "bench_backlog_one_request_rate_pct", "bench_backlog_one_resends", "bench_backlog_one_result_rate_pct",
    "bench_backlog_pause_request_rate_pct", "bench_backlog_pause_resends", "bench_backlog_pause_result_rate_pct",
    "bench_backlog_two_request_rate_pct", "bench_backlog_two_resends", "bench_backlog_two_result_rate_pct",
    "bench_cfgload_resends", "bench_cycles", "bench_held_release_cycles", "bench_lone_result_max_cycles",
    "bench_request_rate_pct", "bench_result_rate_pct", "bench_spread_request_rate_pct",
    "bench_spread_result_rate_pct", "cell_area_um2", "core_area_um2", "die_area_um2", "excepted_endpoints",
    "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns", "power_mw", "setup_slack_ns", "synth_cells",
    "timed_endpoints", "wire_length_um",
]


def main(paths):
    if not paths:
        sys.exit("signoff_figures: no report given")
    out = csv.writer(sys.stdout, lineterminator="\n")
    out.writerow(["name", "figure", "value"])
    for path in paths:
        with open(path) as handle:
            report = json.load(handle)
        figures = report["figures"]
        missing = [name for name in FIGURES if name not in figures]
        if missing:
            sys.exit(f"signoff_figures: {path} has no figure {', '.join(missing)}")
        for name in FIGURES:
            value = figures[name]
            if isinstance(value, float) and value.is_integer():
                value = int(value)
            out.writerow([report["name"], name, value])


if __name__ == "__main__":
    main(sys.argv[1:])
