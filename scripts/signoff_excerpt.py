#!/usr/bin/env python3
"""Short excerpt of a sign-off report, for the run records."""
import argparse
import json
import sys

MAIN_FIGURES = [
    "setup_slack_ns", "hold_slack_ns", "period_ns", "synth_cells", "placed_cells",
    "cell_area_um2", "die_width_um", "die_height_um", "core_width_um", "core_height_um",
    "utilisation_pct", "clock_latency_ns", "clock_skew_ns", "clock_slew_ps", "power_mw",
    "ir_drop_pct", "drc_violations", "router_violations", "lines_percent", "branches_percent",
    "mutants_percent", "control_mutants_percent", "bench_throughput_pct",
    "bench_latency_cycles", "bench_latency_spread_cycles", "all_levels_cells",
    "cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--run", required=True, help="name of the run, as the records cite it")
    parser.add_argument("--commit", required=True)
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)

    lines = [
        f"# Excerpt of {args.report}, written by scripts/signoff_excerpt.py",
        f"# run {args.run}, commit {args.commit}",
        f"verdict {report['verdict']}",
    ]
    for name, check in report["checks"].items():
        seconds = check.get("seconds")
        timing = f", {seconds:.0f} s" if isinstance(seconds, (int, float)) else ""
        lines.append(f"{check['status'].upper():5} {name}{timing}")
        for item in check.get("items", []):
            if item.get("status") not in ("pass", "n/a"):
                lines.append(f"        {item.get('status')} {item.get('name')}: {item.get('text', '')}")
    figures = report.get("figures", {})
    for name in MAIN_FIGURES:
        if name in figures:
            value = figures[name]
            text = f"{value:.3f}" if isinstance(value, float) else str(value)
            lines.append(f"figure {name} {text}")
    missing = [name for name in ("setup_slack_ns", "hold_slack_ns") if name not in figures]
    if missing and report["verdict"] != "ERROR":
        lines.append(f"# not in this report: {', '.join(missing)}")
    sys.stdout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
