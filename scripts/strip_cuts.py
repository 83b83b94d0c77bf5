#!/usr/bin/env python3
"""Routed wires that cross horizontal cuts through a vertical strip of a DEF."""

import argparse
import collections
import re


def crossings(def_path, x_low, x_high, cuts):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    nets = re.sub(r"RECT\s*\([^)]*\)", "", nets)
    found = {cut: collections.defaultdict(set) for cut in cuts}

    for block in nets.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", block)
        if not match:
            continue
        name = match.group(1)

        # Each ROUTED or NEW piece is one layer's path of points, where '*'
        # repeats the previous coordinate
        for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", block)[1:]:
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            last_x = last_y = None
            for x_text, y_text in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", piece):
                x = last_x if x_text == "*" else int(x_text) / units
                y = last_y if y_text == "*" else int(y_text) / units
                if last_x is not None and x == last_x and x_low <= x <= x_high:
                    low, high = sorted((last_y, y))
                    for cut in cuts:
                        if low < cut < high:
                            found[cut][layer].add((name, x))
                last_x, last_y = x, y
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--x-low", type=float, required=True, help="strip's west edge, um")
    parser.add_argument("--x-high", type=float, required=True, help="strip's east edge, um")
    parser.add_argument("--cuts", required=True, help="y of each cut, um, comma separated")
    args = parser.parse_args()

    cuts = [float(value) for value in args.cuts.split(",")]
    found = crossings(args.def_path, args.x_low, args.x_high, cuts)
    if not any(found[cut] for cut in cuts):
        raise SystemExit(f"no routed wire crosses any cut in {args.def_path}")
    for cut in cuts:
        nets = {name for wires in found[cut].values() for name, _ in wires}
        wires = sum(len(layer_wires) for layer_wires in found[cut].values())
        layers = "  ".join(f"{layer} {len(layer_wires)}" for layer, layer_wires in sorted(found[cut].items()))
        print(f"y {cut:8.1f}  nets {len(nets):5d}  wires {wires:5d}  {layers}")


if __name__ == "__main__":
    main()
