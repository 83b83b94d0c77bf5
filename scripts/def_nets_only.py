#!/usr/bin/env python3
"""A DEF with only the listed nets and no fill, for a picture of a change."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_in")
parser.add_argument("--nets", required=True, help="file of net names")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

keep = {line.strip() for line in open(arguments.nets) if line.strip()}
lines = open(arguments.def_in).read().split("\n")
out = []
section = None
entry = []
kept = 0
for line in lines:
    if section is None:
        match = re.match(r"(NETS|FILLS) \d+ ;", line)
        if match:
            section = match.group(1)
            start = len(out)
            out.append(line)
            continue
        out.append(line)
        continue
    if line.startswith(f"END {section}"):
        if section == "NETS":
            out[start] = f"NETS {kept} ;"
        else:
            out[start] = "FILLS 0 ;"
        out.append(line)
        section = None
        continue
    if section == "FILLS":
        continue
    match = re.match(r"\s*- (\S+)", line)
    if match:
        name = match.group(1)
        taking = name in keep
        kept += taking
    if taking:
        out.append(line)
with open(arguments.output, "w") as handle:
    handle.write("\n".join(out))
print(f"def_nets_only: {kept} of the listed {len(keep)} nets kept")
