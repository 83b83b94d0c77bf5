#!/usr/bin/env python3
"""Masks that a metal-only change touched, from the base and changed DEFs.

Every section but NETS and FILLS must be the same, so that cells, places,
pins, supply wiring and outline stay as they were. In NETS each routing
statement is compared net by net, and in FILLS each shape. Prints, for each
layer, the wire pieces, vias and fill shapes that the change removed and
added, and the nets whose wiring changed. Exits 1 when a layer outside
--layers changed, a net outside --nets changed its wiring, or another section
differs.
"""

import argparse
import collections
import re
import sys


def sections(path):
    found = {}
    name = None
    lines = []
    for line in open(path):
        if name is None:
            match = re.match(r"([A-Z]+)( \d+)? ;", line)
            if match and match.group(2):
                name, lines = match.group(1), []
            else:
                found.setdefault("HEADER", []).append(line)
        elif line.startswith(f"END {name}"):
            found[name] = lines
            name = None
        else:
            lines.append(line)
    return found


def nets(lines):
    entries = {}
    name = None
    for line in lines:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            name = match.group(1)
            entries[name] = []
        entries[name].append(line.strip())
    result = {}
    for name, parts in entries.items():
        text = " ".join(parts).rstrip(" ;")
        head, _, routing = text.partition("+ ROUTED ")
        statements = collections.Counter()
        if routing:
            routing = re.split(r"\s\+ (?!RECT|MASK)", routing)[0]
            for statement in re.split(r"\s+NEW\s+", routing):
                statements[" ".join(statement.split())] += 1
        result[name] = (head, statements)
    return result


def statement_layers(statement, cut_of_via):
    """The wire layer of a routing statement, and the cut layer of its via if it ends on one."""
    tokens = statement.split()
    layers = []
    if len(re.findall(r"\(", statement)) > 1 or "RECT" in tokens:
        layers.append(tokens[0])
    last = tokens[-1]
    if last != ")" and not last.isdigit():
        layers.append(cut_of_via(last))
    return layers or [tokens[0]]


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("--layers", required=True, help="layers that may change, as Metal1,Via1,Metal2")
parser.add_argument("--nets", help="file of the nets whose wiring may change")
arguments = parser.parse_args()
allowed = set(arguments.layers.split(","))

base = sections(arguments.base)
changed = sections(arguments.changed)
failed = []
for name in sorted(set(base) | set(changed)):
    if name in ("NETS", "FILLS"):
        continue
    if base.get(name) != changed.get(name):
        failed.append(f"section {name} differs")


def cut_of_via(name):
    match = re.match(r"(Via\d|TopVia\d)", name, re.I)
    return match.group(1) if match else f"via {name}"


removed = collections.Counter()
added = collections.Counter()
rerouted = []
base_nets = nets(base["NETS"])
changed_nets = nets(changed["NETS"])
for name in sorted(set(base_nets) | set(changed_nets)):
    old = base_nets.get(name, ("", collections.Counter()))[1]
    new = changed_nets.get(name, ("", collections.Counter()))[1]
    if old == new:
        continue
    rerouted.append(name)
    for statement, count in (old - new).items():
        for layer in statement_layers(statement, cut_of_via):
            removed[layer, "wiring"] += count
    for statement, count in (new - old).items():
        for layer in statement_layers(statement, cut_of_via):
            added[layer, "wiring"] += count

fill_pattern = re.compile(r"- LAYER (\S+) RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)")
base_fill = collections.Counter(fill_pattern.findall(" ".join(base.get("FILLS", []))))
changed_fill = collections.Counter(fill_pattern.findall(" ".join(changed.get("FILLS", []))))
for shape, count in (base_fill - changed_fill).items():
    removed[shape[0], "fill"] += count
for shape, count in (changed_fill - base_fill).items():
    added[shape[0], "fill"] += count

print(f"{'layer':<12} {'kind':<8} {'removed':>8} {'added':>8}")
for key in sorted(set(removed) | set(added)):
    print(f"{key[0]:<12} {key[1]:<8} {removed[key]:8d} {added[key]:8d}")
    if key[0] not in allowed:
        failed.append(f"{key[0]} changed")
print(f"nets with new wiring: {len(rerouted)}")
if arguments.nets:
    expected = {line.strip() for line in open(arguments.nets) if line.strip()}
    others = sorted(set(rerouted) - expected)
    if others:
        failed.append(f"{len(others)} nets outside the change have new wiring, as {others[0]}")
if failed:
    print("masks: " + "; ".join(failed))
    sys.exit(1)
print(f"masks: only {', '.join(sorted({key[0] for key in set(removed) | set(added)}))} changed")
