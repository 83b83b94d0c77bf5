#!/usr/bin/env python3
"""Group the setup endpoints that miss into classes by cause.

Reads reports of scripts/timing_classes.tcl (OpenSTA's summary format:
startpoint, endpoint, slack) and prints one row per class: its count and
worst slack. Every endpoint must fall in a class; one that matches none is
listed as 'other' so that a new cause shows up rather than disappearing.
"""

import argparse
import re
import sys

# (class, pattern on the startpoint, pattern on the endpoint); first match wins
CLASSES = [
    ("SRAM read data to its capture registers", r"u_mem|A_CLK|RM_IHPSG13", r"u_store\.capture"),
    ("region index and bank to the SRAMs", r"", r"/A_ADDR|/A_MEN|/A_WEN|/A_REN|/A_DIN|/A_BM"),
    ("gain times sample (products and sums)", r"u_multiplier\.(g_|x_|product_)", r"u_multiplier\.(product_|y_q)"),
    ("basis times coefficient (p2, p3) and gain sum", r"u_multiplier", r"u_multiplier\.(p2|p3|g_)"),
    ("tap sum, round and saturate", r"", r"u_accumulator"),
    ("loader read-back (address to read data)", r"", r"u_loader\.acknowledge_rdata"),
    ("armed and swap into the quantizer (region, bank, gates)", r"u_loader\.armed", r"u_quantizer"),
    ("envelope estimator", r"u_estimator", r"u_estimator"),
    ("loader's held write data into the threshold banks", r"u_loader\.", r"u_quantizer\..*threshold"),
    ("thresholds and envelope into the region", r"", r"u_quantizer"),
    ("basis product a times b", r"", r"u_basis"),
    ("reset release (recovery) from the top's reset stages", r"reset_stage|u_core_reset", r"/RESET_B$"),
    ("partition reset and ports into a partition", r"", r"^u_chain\d_band\d/rst_n|^u_chain\d_band\d/[a-z_]+(\[\d+\])?$"),
    ("crossings between clk and reg_clk", r"u_register_port|request", r"u_loader|u_register_port"),
    ("output ports", r"", r"^out_|^scan_out"),
    ("input ports", r"^in_|^scan_in", r""),
]


def endpoints(path):
    rows = []
    with open(path) as stream:
        for line in stream:
            # Each point may carry its cell in parentheses: drop those
            fields = [field for field in line.split() if not field.startswith("(")]
            if len(fields) < 3 or fields[0] in ("Startpoint", "#") or set(fields[0]) <= set("-"):
                continue
            try:
                slack = float(fields[-1])
            except ValueError:
                continue
            if slack >= 0:
                continue
            rows.append((fields[0], fields[1], slack))
    return rows


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--title", default="setup endpoints that miss")
    options = parser.parse_args()
    rows = []
    for path in options.reports:
        with open(path) as stream:
            header = stream.readline()
        if not header.startswith("# setup endpoints"):
            sys.exit(f"timing classes: {path} is not a report of scripts/timing_classes.tcl")
        rows.extend(endpoints(path))
    classes = {}
    for start, end, slack in rows:
        name = classify(start, end)
        count, worst, example = classes.get(name, (0, 0.0, ""))
        if slack < worst or not count:
            worst, example = slack, f"{start} -> {end}"
        classes[name] = (count + 1, min(worst, slack), example)
    print(options.title)
    print(f"{'class':58s} {'endpoints':>9s} {'worst ns':>9s}  worst path")
    for name, (count, worst, example) in sorted(classes.items(), key=lambda item: item[1][1]):
        print(f"{name:58s} {count:9d} {worst:9.3f}  {example}")
    print(f"{'all':58s} {len(rows):9d} {min([r[2] for r in rows], default=0.0):9.3f}")


if __name__ == "__main__":
    main()
