#!/usr/bin/env python3
"""Trunk nets whose wire the router narrowed, with the nets beside each narrowed piece."""

import argparse
import sys

from clock_trunks import ACCESS_LENGTH, TRUNK_LAYERS, Library, clock_network, length, parse_def

# Nets with wires or vias on the piece's layer within this many um of its
# edge are routed anew with it.
CLEARANCE = 1.2


def near(segment, layer, x1, y1, x2, y2):
    left, right = min(segment[2], segment[4]) - CLEARANCE, max(segment[2], segment[4]) + CLEARANCE
    bottom, top = min(segment[3], segment[5]) - CLEARANCE, max(segment[3], segment[5]) + CLEARANCE
    return (segment[0] == layer and min(x1, x2) <= right and max(x1, x2) >= left
            and min(y1, y2) <= top and max(y1, y2) >= bottom)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--partition", action="append", default=[])
    parser.add_argument("--gate", action="append", default=["sg13g2_slgcp_1", "sg13g2_lgcp_1"])
    parser.add_argument("--boxes", help="also write each narrowed piece as: net layer x1 y1 x2 y2 (um)")
    options = parser.parse_args()

    library = Library()
    for path in options.lef:
        library.read(path)
    components, rules, nets, _ = parse_def(options.def_file, library)
    if not nets:
        sys.exit(f"trunk neighbours: no nets in {options.def_file}")
    network, missing = clock_network(nets, components, library, options.clock, set(options.gate),
                                     set(options.partition))
    if missing:
        sys.exit(f"trunk neighbours: clock ports not found: {' '.join(missing)}")

    narrowed = []
    for name, trunk in sorted(network.items()):
        if not trunk:
            continue
        net = nets[name]
        for segment in net.segments:
            if segment[0] in TRUNK_LAYERS and segment[1] is True and length(segment) > ACCESS_LENGTH:
                narrowed.append((name, segment))

    for name, segment in narrowed:
        beside = set()
        for other in nets.values():
            if other.name == name or other.use in ("POWER", "GROUND"):
                continue
            if any(near(segment, piece[0], *piece[2:]) for piece in other.segments):
                beside.add(other.name)
                continue
            for via, x, y in other.vias:
                if segment[0] in library.routing_pair(via) and near(segment, segment[0], x, y, x, y):
                    beside.add(other.name)
                    break
        print(f"{name} {segment[0]} {length(segment):.2f} {' '.join(sorted(beside))}")

    if options.boxes:
        with open(options.boxes, "w") as out:
            for name, segment in narrowed:
                out.write(f"{name} {segment[0]} {' '.join(f'{value:.3f}' for value in segment[2:6])}\n")


if __name__ == "__main__":
    main()
