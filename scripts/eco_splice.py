#!/usr/bin/env python3
"""Puts the routed nets of a scratch DEF into the patched DEF.

Every net listed in --nets must have the same connections in both files;
its entry in the patched DEF is replaced by the routed one. Prints the
wires added on each layer.
"""

import argparse
import collections
import re
import sys


def net_entries(path):
    """Text of each entry of the NETS section, by name, and the section's span."""
    lines = open(path).read().split("\n")
    start = next(index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    entries = collections.OrderedDict()
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            name = match.group(1)
            entries[name] = [line]
        elif name is not None:
            entries[name].append(line)
    return lines, start, end, entries


def connections(entry):
    text = " ".join(entry)
    head = re.split(r"\+ (ROUTED|USE|SOURCE|WEIGHT|NONDEFAULTRULE)", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def layers(entry):
    return collections.Counter(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", " ".join(entry)))


parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

names = [line.strip() for line in open(arguments.nets) if line.strip()]
lines, start, end, patched = net_entries(arguments.patched)
_, _, _, routed = net_entries(arguments.routed)

added = collections.Counter()
for name in names:
    if name not in patched or name not in routed:
        sys.exit(f"splice: net {name} is missing from {'the patched' if name not in patched else 'the routed'} DEF")
    if connections(patched[name]) != connections(routed[name]):
        sys.exit(f"splice: net {name} has other connections in the routed DEF")
    if any(count for count in layers(patched[name]).values()):
        sys.exit(f"splice: net {name} still has wires in the patched DEF")
    patched[name] = routed[name]
    added.update(layers(routed[name]))

body = [line for entry in patched.values() for line in entry]
with open(arguments.output, "w") as handle:
    handle.write("\n".join(lines[:start + 1] + body + lines[end:]))
print(f"splice: {len(names)} nets from {arguments.routed}, wire pieces by layer: "
      + ", ".join(f"{layer} {count}" for layer, count in sorted(added.items())))
