#!/usr/bin/env python3
"""Holds the placed dpd_band and its flow settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys

SETUP = "flow/dpd_band/setup.tcl"
SDC_FILES = ["constraints/dpd_band_func.sdc", "constraints/dpd_band_shift.sdc"]
PIN_BAND = (10.0, 20.0)
DERATES = [
    ("-late", "-cell_delay", "1.10"),
    ("-late", "-net_delay", "1.05"),
    ("-early", "-cell_delay", "0.95"),
    ("-early", "-net_delay", "0.95"),
]
# Where each SRAM's signal pins must face, and the core edges it must touch
SRAM_TARGETS = {
    "0": ("south", {"west", "north"}),
    "1": ("north", {"west", "south"}),
    "2": ("west", {"east"}),
}
# Placed side of the pin edge for pins drawn on the master's south edge
PIN_SIDE = {"N": "south", "FN": "south", "S": "north", "FS": "north",
            "E": "west", "FE": "east", "W": "east", "FW": "west"}


def read_setup(path):
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) (\{.*?\}|\S+)\s*$", text, re.M | re.S):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1]
        settings[match.group(1)] = " ".join(value.split())
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, _, count, _, step, _ = match.groups()
            self.rows.append((int(x) / self.units, int(y) / self.units, int(count) * int(step) / self.units))
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        for match in re.finditer(r"- (\S+) (\S+)((?:[^;])*);", section):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4), place.group(1))
            self.components[name.replace("\\", "")] = (master, location)
        self.pins = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
        for block in section.split("\n    - ")[1:]:
            name = block.split()[0]
            if "+ SPECIAL" in block:
                continue
            layer = re.search(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            if layer and place:
                self.pins[name] = (layer.group(1), int(place.group(1)) / self.units, int(place.group(2)) / self.units)
        self.blockages = []
        section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
        if section:
            for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
                self.blockages.append([int(value) / self.units for value in match.groups()])

    def core(self, sizes):
        height = sizes["CoreSite"][1]
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[0] + row[2] for row in self.rows), max(row[1] for row in self.rows) + height)


def box(location, size):
    x, y, orient, _ = location
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checker:
    def __init__(self):
        self.failed = []

    def check(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failed.append(name)


def run(build, placed_path, checker):
    setup = read_setup(SETUP)
    flow = os.environ.get("FLOW_HOME") or "/opt/orfs/flow"
    lef_dir = os.path.join(flow, "platforms", "ihp-sg13g2", "lef")
    sram_cell = setup["sram_cell"]
    lefs = [os.path.join(lef_dir, "sg13g2_tech.lef"),
            os.path.join(lef_dir, "sg13g2_stdcell.lef"),
            os.path.join(lef_dir, f"{sram_cell}.lef")]
    sizes = read_lef_sizes(lefs[1:])
    site = re.search(r"SITE\s+CoreSite.*?SIZE ([\d.]+) BY ([\d.]+)", open(lefs[1]).read(), re.S)
    sizes["CoreSite"] = (float(site.group(1)), float(site.group(2)))

    # Utilization at the floorplan
    floorplan = Def(os.path.join(build, "floorplan", "dpd_band.def"))
    core = floorplan.core(sizes)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[master][0] * sizes[master][1] for master, _ in floorplan.components.values())
    # The core is fixed at release 1.5's, and the cells may fill it up to a
    # limit
    width, height = (float(value) for value in setup["core_size"].split())
    limit = float(setup["utilization_max"])
    utilization = used / core_area
    checker.check("core", abs(core[2] - core[0] - width) < 0.01 and abs(core[3] - core[1] - height) < 0.01,
                  f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, target {width:.2f} x {height:.2f} um")
    checker.check("utilization", utilization <= limit,
                  f"{utilization:.3f} of the core, at most {limit}")

    placed = Def(placed_path)
    core = placed.core(sizes)
    site_height = sizes["CoreSite"][1]

    # SRAMs: orientation, pin edge, position
    srams = {}
    for name, (master, location) in placed.components.items():
        match = re.match(setup["sram_pattern"].replace("\\\\", "\\"), name)
        if master == sram_cell and match:
            srams[match.group(1)] = (name, location)
    checker.check("srams", sorted(srams) == sorted(SRAM_TARGETS), f"found {sorted(srams)}")
    boxes = {}
    for index, (name, location) in sorted(srams.items()):
        edge, touches = SRAM_TARGETS[index]
        sram_box = box(location, sizes[sram_cell])
        boxes[index] = sram_box
        side = PIN_SIDE.get(location[2])
        checker.check(f"orientation {name}", side == edge,
                      f"{location[2]} puts its pins on the {side} edge, target {edge}")
        gaps = {"west": sram_box[0] - core[0], "south": sram_box[1] - core[1],
                "east": core[2] - sram_box[2], "north": core[3] - sram_box[3]}
        flush = {side for side, gap in gaps.items() if abs(gap) < 0.01}
        checker.check(f"position {name}", touches <= flush and location[3] in ("FIXED", "FIRM"),
                      f"flush with {sorted(flush)}, target {sorted(touches)}, {location[3]}")
        checker.check(f"rows {name}", not any(overlap(sram_box, (x, y, x + length, y + site_height))
                                              for x, y, length in placed.rows),
                      "no row under the SRAM")
        lo, hi = PIN_BAND
        band = {"south": (sram_box[0], sram_box[1] - lo, sram_box[2], sram_box[1]),
                "north": (sram_box[0], sram_box[3], sram_box[2], sram_box[3] + lo),
                "west": (sram_box[0] - lo, sram_box[1], sram_box[0], sram_box[3]),
                "east": (sram_box[2], sram_box[1], sram_box[2] + lo, sram_box[3])}[edge]
        covering = [blockage for blockage in placed.blockages
                    if blockage[0] <= band[0] + 0.01 and blockage[1] <= band[1] + 0.01
                    and blockage[2] >= band[2] - 0.01 and blockage[3] >= band[3] - 0.01]
        depth = max((min(blockage[2] - blockage[0], blockage[3] - blockage[1]) for blockage in covering), default=0)
        checker.check(f"halo {name}", bool(covering) and depth <= hi,
                      f"placement blockage {depth:.1f} um deep at the {edge} pin edge, target {lo} to {hi}")
        inside = [cell for cell, (master, place) in placed.components.items()
                  if place and master in sizes and master != sram_cell and overlap(box(place, sizes[master]), band)]
        checker.check(f"pin band {name}", not inside, f"{len(inside)} cells in the band")

    # Capture registers within reach of their SRAM's pin edge
    reach = float(setup["capture_reach"])
    for index, sram_box in boxes.items():
        edge = SRAM_TARGETS[index][0]
        far = []
        count = 0
        for name, (master, place) in placed.components.items():
            if not re.match(rf"u_store\.capture_{index}\[\d+\]", name):
                continue
            count += 1
            cell = box(place, sizes[master])
            x = (cell[0] + cell[2]) / 2
            y = (cell[1] + cell[3]) / 2
            distance = {"south": sram_box[1] - y, "north": y - sram_box[3],
                        "west": sram_box[0] - x, "east": x - sram_box[2]}[edge]
            along = sram_box[0] <= x <= sram_box[2] if edge in ("south", "north") else sram_box[1] <= y <= sram_box[3]
            if not (0 < distance <= reach and along):
                far.append(name)
        checker.check(f"capture rows SRAM {index}", count > 0 and not far,
                      f"{count - len(far)} of {count} capture registers within {reach} um of the pin edge")

    # Pins
    die = placed.die
    east = [pattern.replace("*", ".*") for pattern in setup["east_pins"].split()]
    horizontal = {setup["pin_layer_horizontal"], "Metal5"}
    wrong = []
    sram2_bottom = boxes.get("2", (0, math.inf, 0, 0))[1]
    for name, (layer, x, y) in placed.pins.items():
        bus = re.sub(r"\[\d+\]$", "", name)
        if any(re.fullmatch(pattern, name) or re.fullmatch(pattern, bus) for pattern in east):
            if not (abs(x - die[2]) < 1 and y < sram2_bottom and layer in horizontal):
                wrong.append(f"{name} at {x:.1f},{y:.1f} on {layer}")
        elif not (abs(x - die[0]) < 1 and layer in horizontal):
            wrong.append(f"{name} at {x:.1f},{y:.1f} on {layer}")
    checker.check("pins", placed.pins and not wrong,
                  f"{len(placed.pins) - len(wrong)} of {len(placed.pins)} pins on their edge and layer"
                  + (f"; first misplaced: {wrong[0]}" if wrong else ""))

    # Scan
    pairs = setup["scan_pairs"].split()
    plain = set(pairs[0::2])
    scan = set(pairs[1::2])
    plain_flops = [name for name, (master, _) in placed.components.items() if master in plain]
    scan_flops = [name for name, (master, _) in placed.components.items() if master in scan]
    checker.check("scan flops", scan_flops and not plain_flops,
                  f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops")

    # Spares
    spares = [name for name, (master, _) in placed.components.items()
              if name.startswith("spare_") and master != setup["spare_tie"]]
    cells = len(placed.components) - len(srams)
    share = float(setup["spare_share"])
    checker.check("spares", 0.5 * share * cells <= len(spares) <= 2 * share * cells,
                  f"{len(spares)} spare gates among {cells} cells")

    # Flow settings
    checker.check("routing layers", setup["signal_layers"] == "Metal1-Metal5",
                  f"signal layers {setup['signal_layers']}")
    for script in ("flow/dpd_band/floorplan.tcl", "flow/dpd_band/place.tcl"):
        uses = "set_routing_layers -signal $signal_layers" in open(script).read()
        checker.check(f"routing layers in {script}", uses, "set_routing_layers -signal $signal_layers")
    for sdc in SDC_FILES:
        text = open(sdc).read()
        missing = [" ".join(derate) for derate in DERATES
                   if not re.search(r"^set_timing_derate " + r"\s+".join(map(re.escape, derate)) + r"\s*$", text, re.M)]
        sram_derate = re.search(r"^set_timing_derate -late -cell_delay 1\.10 \[get_lib_cells \*/" + sram_cell + r"\]",
                                text, re.M)
        checker.check(f"derates in {sdc}", not missing and bool(sram_derate),
                      "late 1.10 cells and SRAM, 1.05 nets, early 0.95" if not missing and sram_derate
                      else f"missing {missing or ['SRAM late derate']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/dpd_band")
    parser.add_argument("--placed-def")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    placed = args.placed_def or os.path.join(args.build, "place", "dpd_band.def")

    # The self-test turns SRAM 2 the wrong way in a copy of the placed DEF
    # and passes only if the check then fails on that alone.
    if args.self_test:
        bad = os.path.join(args.build, "check", "sram2_turned_east.def")
        os.makedirs(os.path.dirname(bad), exist_ok=True)
        text = open(placed).read()
        # Nets and supply wiring are not read, so the copy leaves them out
        text = re.sub(r"^(SPECIALNETS|NETS) \d+ ;.*?^END \1\n", "", text, flags=re.M | re.S)
        text, count = re.subn(r"(- u_store\.u_sram2\.u_macro \S+ \+ \w+ \( -?\d+ -?\d+ \) )E ;", r"\1W ;", text)
        if count != 1:
            sys.exit("self-test: SRAM 2 not found facing west in the placed DEF")
        open(bad, "w").write(text)
        checker = Checker()
        run(args.build, bad, checker)
        expected = ["orientation u_store.u_sram2.u_macro"]
        print(f"self-test: failed {checker.failed} on {bad}, expected {expected}")
        sys.exit(0 if checker.failed == expected else 1)

    checker = Checker()
    run(args.build, placed, checker)
    print(f"{len(checker.failed)} failed")
    sys.exit(1 if checker.failed else 0)


if __name__ == "__main__":
    main()
