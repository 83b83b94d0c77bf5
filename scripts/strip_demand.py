#!/usr/bin/env python3
"""North-south demand in the top's west strip, broken down by net group.

Reads a DEF of the top (placed, or routed with its wires), the LEF files of
its cells and of the partition, and the floorplan log for the strip's
regions. The wires come from the DEF's routing or, with --guide, from the
global router's guides. For horizontal cuts across the strip it counts the
wires that cross each cut on each layer and splits them by net group and by
whether the net stays inside the strip region that holds the cut (local) or
reaches beyond it (passing). Every net of a buffered tree takes the group of
the tree: its first driver and its last loads, through buffers and
inverters. With --congestion it also counts the nets named at the global
router's crowded vertical gcell edges inside the strip.

Groups:
  quantizer     threshold banks and comparators: a chain's quantizer only
  threshold     loader and quantizers: write bus, read-back, armed, loaded
  coefficient   the loader's coefficient buses to and from the partitions
  partition-in  samples, envelopes, region, bank, valid and frame into a
                partition
  envelope      an estimator's envelope into a quantizer
  stream        an estimator, the sample delay and the input registers
  input         west-edge sample ports into the input registers
  south         register port and loader among themselves
  scan          scan data and scan enable only
  scan-extra    functional nets whose scan load alone takes them across a cut
  reset         reset trees
  clock         clock trees and gated clocks
  other         the rest (outputs, ties, spares, mixed)
"""

import argparse
import collections
import csv
import math
import re
import sys

BUFFER_MASTERS = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
IGNORED_MASTERS = re.compile(r"^sg13g2_(antennanp|fill_\d+|decap_\d+|tielo|tiehi)$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
GROUPS = ["quantizer", "threshold", "coefficient", "partition-in", "envelope", "stream",
          "input", "south", "scan", "scan-extra", "reset", "clock", "other"]
VERTICAL = ["Metal2", "Metal4", "TopMetal1"]


def fail(message):
    sys.exit(f"strip_demand: {message}")


def unescape(name):
    return name.replace("\\", "")


def parse_lefs(paths):
    """Macro sizes, pin directions and, for blocks, each pin's first rectangle."""
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\nMACRO (\S+)\n(.*?)\nEND \1", text, re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                fail(f"macro {name} in {path} has no SIZE")
            pins = {}
            for pin in re.finditer(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1", body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
                pins[pin_name] = (direction.group(1) if direction else "INPUT",
                                  tuple(map(float, rect.groups())) if rect else None)
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    return macros


def parse_def(path, want_wires):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for block in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          block, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[unescape(name)] = (master, int(x) / units, int(y) / units, orient)
    ports = {}
    section = text[text.index("\nPINS "):text.index("END PINS")]
    for block in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", block)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", block)
        if name and place:
            ports[unescape(name.group(1))] = (int(place.group(1)) / units, int(place.group(2)) / units,
                                              direction.group(1) if direction else "INPUT")
    nets = {}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for block in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", block)
        if not match:
            continue
        name = unescape(match.group(1))
        head = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|USE|SOURCE|WEIGHT|NONDEFAULTRULE)", block, maxsplit=1)[0]
        conns = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[match.end():])]
        use = re.search(r"\+\s+USE\s+(\w+)", block)
        segments = []
        if want_wires:
            wiring = re.sub(r"RECT\s*\([^)]*\)", "", block)
            for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", wiring)[1:]:
                words = piece.split()
                if not words:
                    continue
                layer = words[0]
                last = None
                for x_text, y_text in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", piece):
                    x = last[0] if x_text == "*" else int(x_text) / units
                    y = last[1] if y_text == "*" else int(y_text) / units
                    if last is not None and (x, y) != last:
                        segments.append((layer, last[0], last[1], x, y))
                    last = (x, y)
        nets[name] = {"conns": conns, "use": use.group(1) if use else "SIGNAL", "segments": segments}
    return components, ports, nets


def parse_guides(path):
    guides = collections.defaultdict(list)
    name = None
    for line in open(path):
        words = line.split()
        if not words or words[0] in ("(",):
            continue
        if words[0] == ")":
            name = None
        elif len(words) == 1:
            name = unescape(words[0])
        elif name is not None and len(words) == 5:
            x1, y1, x2, y2 = (int(value) for value in words[:4])
            guides[name].append((words[4], x1, y1, x2, y2))
    return guides


def parse_regions(path):
    regions = []
    for line in open(path):
        match = re.search(r"region (\S+)\s+\d+ cells, y ([\d.]+) to ([\d.]+) um", line)
        if match:
            # The slices of a quantizer's region count as that region
            name = re.sub(r"^(quantizer\d+)_.*", r"\1", match.group(1))
            low, high = float(match.group(2)), float(match.group(3))
            if regions and regions[-1][0] == name:
                regions[-1] = (name, regions[-1][1], high)
            else:
                regions.append((name, low, high))
    if not regions:
        fail(f"no strip region in {path}")
    return regions


def register_unit(name):
    patterns = [
        (r"^u_loader\.armed\[(\d+)\]", lambda m: f"quantizer{m.group(1)}"),
        (r"^g_quantizer\[(\d+)\]\.", lambda m: f"quantizer{m.group(1)}"),
        (r"^(input_valid|input_frame|valid_delay|frame_delay)\[(\d+)\]", lambda m: f"quantizer{int(m.group(2)) % 2}"),
        (r"^u_loader\.", lambda m: "loader"),
        (r"^u_register_port\.", lambda m: "register_port"),
        (r"^(u_core_reset|u_register_reset|u_core_reset_seen)\.", lambda m: "reset"),
        (r"^partition_reset_stage\d\[(\d+)\]", lambda m: "reset"),
        (r"^g_estimator\[(\d+)\]\.", lambda m: f"stream{m.group(1)}"),
        (r"^(input_i|input_q|partition_i|partition_q|partition_own_envelope|partition_other_envelope)\[(\d+)\]",
         lambda m: f"stream{int(m.group(2)) // 14}"),
        (r"^(i_delay|q_delay)\[(\d+)\]", lambda m: f"stream{int(m.group(2)) % 56 // 14}"),
    ]
    for pattern, unit in patterns:
        match = re.match(pattern, name)
        if match:
            return unit(match)
    return None


class Design:
    def __init__(self, components, ports, nets, macros, partition_cell):
        self.components = components
        self.ports = ports
        self.nets = nets
        self.macros = macros
        self.partition_cell = partition_cell
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inst_nets_out = collections.defaultdict(list)
        self.inst_nets_in = collections.defaultdict(list)
        for name, net in nets.items():
            drivers = []
            for inst, pin in net["conns"]:
                if self.is_output(inst, pin):
                    drivers.append((inst, pin))
                    self.inst_nets_out[inst].append(name)
                else:
                    self.loads[name].append((inst, pin))
                    self.inst_nets_in[inst].append(name)
            self.driver[name] = drivers[0] if len(drivers) == 1 else None
        self.units = {}

    def master(self, inst):
        return self.components[inst][0] if inst in self.components else None

    def is_output(self, inst, pin):
        if inst == "PIN":
            return self.ports.get(pin, (0, 0, "INPUT"))[2] == "INPUT"
        master = self.master(inst)
        if master is None:
            fail(f"component {inst} is not in the DEF")
        macro = self.macros.get(master)
        if macro is None:
            fail(f"master {master} is in no LEF given")
        direction = macro["pins"].get(pin, ("INPUT", None))[0]
        return direction == "OUTPUT"

    def position(self, inst, pin):
        if inst == "PIN":
            x, y, _ = self.ports[pin]
            return x, y
        master, x, y, orient = self.components[inst]
        macro = self.macros[master]
        if master == self.partition_cell:
            rect = macro["pins"][pin][1]
            if orient != "N":
                fail(f"partition {inst} is placed {orient}; only N is read")
            return x + (rect[0] + rect[2]) / 2, y + (rect[1] + rect[3]) / 2
        width, height = macro["size"]
        return x + width / 2, y + height / 2

    def is_buffer(self, inst):
        return inst != "PIN" and bool(BUFFER_MASTERS.match(self.master(inst) or ""))

    def unit(self, inst, stack=()):
        """A cell's unit: a register's by its name, logic's by its loads."""
        if inst in self.units:
            return self.units[inst]
        if inst == "PIN":
            return None
        master = self.master(inst)
        if master == self.partition_cell:
            return "partition"
        named = register_unit(inst)
        if named is None and inst in stack:
            return None
        if named is None:
            votes = collections.Counter()
            for net in self.inst_nets_out.get(inst, []):
                for load, _ in self.loads[net]:
                    if load == "PIN" or self.master(load) == self.partition_cell:
                        continue
                    unit = self.unit(load, stack + (inst,))
                    if unit:
                        votes[unit] += 1
            named = votes.most_common(1)[0][0] if votes else None
        self.units[inst] = named
        return named


def build_trees(design):
    """Each net's buffered tree: root net, and the tree's last loads."""
    root_of = {}
    for name in design.nets:
        seen = set()
        current = name
        while True:
            seen.add(current)
            driver = design.driver.get(current)
            if driver is None or not design.is_buffer(driver[0]):
                break
            inputs = design.inst_nets_in.get(driver[0], [])
            if len(inputs) != 1 or inputs[0] in seen:
                break
            current = inputs[0]
        root_of[name] = current
    members = collections.defaultdict(list)
    for name, root in root_of.items():
        members[root].append(name)
    return root_of, members


def classify_tree(design, root, members):
    """Group of a buffered tree, and its functional and scan pins."""
    loads = []
    for net in members:
        for inst, pin in design.loads[net]:
            if inst != "PIN" and (design.is_buffer(inst) or IGNORED_MASTERS.match(design.master(inst))):
                continue
            loads.append((inst, pin))
    driver = design.driver.get(root)
    use = {design.nets[net]["use"] for net in members}
    pins = [driver] if driver else []
    scan_pins = []
    functional = []
    for inst, pin in loads:
        is_partition = inst != "PIN" and design.master(inst) == design.partition_cell
        if pin in ("SCD", "SCE") or (is_partition and pin.startswith("scan_")) or \
                (inst == "PIN" and pin.startswith("scan_out")):
            scan_pins.append((inst, pin))
        else:
            functional.append((inst, pin))
    pins += loads

    def unit(inst):
        return None if inst == "PIN" else design.unit(inst)

    driver_inst, driver_pin = driver if driver else (None, None)
    driver_partition = driver_inst not in (None, "PIN") and design.master(driver_inst) == design.partition_cell
    load_pins = {pin for inst, pin in functional}
    partition_pins = {pin for inst, pin in functional
                      if inst != "PIN" and design.master(inst) == design.partition_cell}
    if "CLOCK" in use or driver_pin == "GCLK" or (load_pins and load_pins <= {"CLK", "clk"}):
        return "clock", pins, functional
    if not functional and scan_pins:
        return "scan", pins, functional
    if driver_inst == "PIN" and driver_pin.startswith("scan_"):
        return "scan", pins, functional
    if driver_partition and driver_pin.startswith("scan_"):
        return "scan", pins, functional
    if load_pins and load_pins <= {"RESET_B", "rst_n"}:
        return "reset", pins, functional
    if (driver_partition and driver_pin.startswith("coef_")) or any(p.startswith("coef_") for p in partition_pins):
        group = "coefficient"
    elif any(p.startswith("in_") for p in partition_pins):
        group = "partition-in"
    elif driver_inst == "PIN" and driver_pin.startswith("in_"):
        group = "input"
    else:
        source = unit(driver_inst) if driver_inst else None
        sinks = {unit(inst) for inst, _ in functional} - {None}
        kinds = {re.sub(r"\d+$", "", s) for s in sinks}
        if source is None and sinks:
            source = sorted(sinks)[0]
        base = re.sub(r"\d+$", "", source or "")
        if (base == "loader" and "quantizer" in kinds) or (base == "quantizer" and "loader" in kinds):
            group = "threshold"
        elif base == "stream" and "quantizer" in kinds:
            group = "envelope"
        elif base == "quantizer" and sinks <= {source}:
            group = "quantizer"
        elif base == "stream" and sinks <= {source}:
            group = "stream"
        elif source in ("loader", "register_port") and sinks <= {"loader", "register_port"}:
            group = "south"
        elif base == "quantizer" and kinds <= {"quantizer"}:
            group = "quantizer"
        else:
            group = "other"
    return group, pins, functional


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_path")
    parser.add_argument("--lef", action="append", required=True, help="LEF of cells or the partition")
    parser.add_argument("--floorplan-log", required=True, help="floorplan log with the strip's regions")
    parser.add_argument("--guide", help="global-route guides; without it the DEF's wires are read")
    parser.add_argument("--congestion", help="the global router's congestion report")
    parser.add_argument("--partition-cell", default="dpd_band")
    parser.add_argument("--step", type=float, default=25.0, help="cut spacing, um")
    parser.add_argument("--gcell", type=float, default=7.2, help="cuts snap to this grid with --guide, um")
    parser.add_argument("--pitch", type=float, default=0.48, help="vertical layers' track pitch, um")
    parser.add_argument("--margin", type=float, default=25.0,
                        help="a net within this distance of its region still counts as local, um")
    parser.add_argument("--busiest", type=int, default=5, help="cuts shown in full")
    parser.add_argument("--csv", help="every cut, group, layer and class as rows")
    parser.add_argument("--label", default="", help="run label for the report's head")
    args = parser.parse_args()

    macros = parse_lefs(args.lef)
    components, ports, nets = parse_def(args.def_path, want_wires=not args.guide)
    regions = parse_regions(args.floorplan_log)
    design = Design(components, ports, nets, macros, args.partition_cell)

    partitions = [(name, comp) for name, comp in components.items() if comp[0] == args.partition_cell]
    if len(partitions) != 4:
        fail(f"{len(partitions)} partitions in {args.def_path}, 4 expected")
    strip_high = min(comp[1] for _, comp in partitions)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", open(args.def_path).read())
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.def_path).read()).group(1))
    strip_low = int(die.group(1)) / units
    core_low, core_high = regions[0][1], regions[-1][2]

    root_of, members = build_trees(design)
    tree_group = {}
    tree_span = {}
    tree_functional_span = {}
    tree_pin_ys = {}
    for root, names in members.items():
        group, pins, functional = classify_tree(design, root, names)
        tree_group[root] = group
        ys = [design.position(inst, pin)[1] for inst, pin in pins]
        fys = [design.position(inst, pin)[1] for inst, pin in functional + ([pins[0]] if pins and
               pins[0] not in functional and design.driver.get(root) else [])]
        tree_span[root] = (min(ys), max(ys)) if ys else None
        tree_pin_ys[root] = ys
        tree_functional_span[root] = (min(fys), max(fys)) if fys and len(fys) < len(ys) else None

    def region_at(y):
        for name, low, high in regions:
            if low <= y <= high:
                return name, low, high
        return None

    def wire_class(root, y):
        """local: the net lies within the region that holds y, give or take
        the margin; passing: no pin of it lies there; else entering."""
        region = region_at(y)
        ys = tree_pin_ys[root]
        if region is None or not ys:
            return "passing"
        low, high = region[1] - args.margin, region[2] + args.margin
        inside = sum(1 for value in ys if low <= value <= high)
        if inside == len(ys):
            return "local"
        return "entering" if inside else "passing"

    # Cuts: every step across the core, on the gcell grid with guides
    cuts = []
    y = core_low + args.step / 2
    while y < core_high:
        if args.guide:
            snapped = round(y / args.gcell) * args.gcell
            if not cuts or snapped != cuts[-1]:
                cuts.append(snapped)
        else:
            cuts.append(round(y, 2))
        y += args.step

    # Vertical wires within the strip, as (net, layer, x, y_low, y_high)
    wires = []
    if args.guide:
        guides = parse_guides(args.guide)
        if not guides:
            fail(f"no guide in {args.guide}")
        scale = units
        for name, rects in guides.items():
            if name not in nets:
                fail(f"guide for {name}, a net that the DEF lacks")
            for layer, x1, y1, x2, y2 in rects:
                x1, y1, x2, y2 = x1 / scale, y1 / scale, x2 / scale, y2 / scale
                if y2 - y1 <= args.gcell + 1e-6:
                    continue
                centre = (x1 + x2) / 2
                if strip_low <= centre <= strip_high:
                    wires.append((name, layer, centre, y1 + args.gcell / 2, y2 - args.gcell / 2))
    else:
        for name, net in nets.items():
            for layer, x1, y1, x2, y2 in net["segments"]:
                if x1 == x2 and y1 != y2 and strip_low <= x1 <= strip_high:
                    wires.append((name, layer, x1, min(y1, y2), max(y1, y2)))
    if not wires:
        fail("no vertical wire in the strip")

    # Count crossings: cut -> (group, class, layer) -> wires
    counts = {cut: collections.Counter() for cut in cuts}
    for name, layer, x, low, high in wires:
        root = root_of[name]
        group = tree_group[root]
        span = tree_span[root]
        for cut in cuts:
            if not (low < cut < high):
                continue
            this_group = group
            functional = tree_functional_span[root]
            # A net whose scan load alone reaches across the cut
            if group not in ("scan", "clock", "reset") and functional and span[0] < cut < span[1] \
                    and not (functional[0] < cut < functional[1]):
                this_group = "scan-extra"
            counts[cut][(this_group, wire_class(root, cut), layer)] += 1

    # Wire length by group and class on each vertical layer within the strip
    length = collections.Counter()
    for name, layer, x, low, high in wires:
        root = root_of[name]
        length[(tree_group[root], wire_class(root, (low + high) / 2), layer)] += high - low

    width = strip_high - strip_low
    tracks = int(math.floor(width / args.pitch))
    source = f"guides {args.guide}" if args.guide else f"routed wires of {args.def_path}"
    print(f"strip demand {args.label}: {source}")
    print(f"strip x {strip_low:.2f} to {strip_high:.2f} um ({width:.2f} um, {tracks} tracks a vertical layer "
          f"at {args.pitch} um); {len(cuts)} cuts {args.step:.0f} um apart; {len(wires)} vertical wire pieces")
    print("regions: " + ", ".join(f"{name} {low:.0f}-{high:.0f}" for name, low, high in regions))

    layers = sorted({key[2] for cut in cuts for key in counts[cut]},
                    key=lambda layer: (layer not in VERTICAL, layer))
    totals = {cut: sum(counts[cut].values()) for cut in cuts}
    busiest = sorted(cuts, key=lambda cut: -totals[cut])[:args.busiest]

    print()
    print("Every cut: wires by layer, and the busiest group")
    print(f"{'y um':>8} {'region':>11} {'total':>6} " + " ".join(f"{layer:>9}" for layer in layers) +
          "  passing  entering  top group")
    for cut in cuts:
        by_layer = collections.Counter()
        by_group = collections.Counter()
        passing = 0
        entering = 0
        for (group, kind, layer), value in counts[cut].items():
            if kind == "entering":
                entering += value
            by_layer[layer] += value
            by_group[group] += value
            if kind == "passing":
                passing += value
        region = region_at(cut)
        top = by_group.most_common(1)[0] if by_group else ("-", 0)
        print(f"{cut:8.1f} {region[0] if region else '-':>11} {totals[cut]:6d} " +
              " ".join(f"{by_layer[layer]:9d}" for layer in layers) +
              f"  {passing:7d}  {entering:8d}  {top[0]} {top[1]}")

    for cut in sorted(busiest):
        region = region_at(cut)
        print()
        print(f"Cut y = {cut:.1f} um ({region[0] if region else '-'}): {totals[cut]} wires; "
              f"{tracks} tracks a vertical layer")
        print(f"  {'group':<13} {'class':<8} " + " ".join(f"{layer:>9}" for layer in layers) + f" {'all':>6}")
        for group in GROUPS:
            for kind in ("local", "entering", "passing"):
                row = [counts[cut][(group, kind, layer)] for layer in layers]
                if sum(row):
                    print(f"  {group:<13} {kind:<8} " + " ".join(f"{value:9d}" for value in row) +
                          f" {sum(row):6d}")
        row = [sum(value for key, value in counts[cut].items() if key[2] == layer) for layer in layers]
        print(f"  {'all':<13} {'':<8} " + " ".join(f"{value:9d}" for value in row) + f" {sum(row):6d}")
        share = [f"{layer} {100 * value / tracks:.0f}%" for layer, value in zip(layers, row) if layer in VERTICAL]
        print("  of the tracks: " + ", ".join(share))

    print()
    print("Vertical wire length in the strip by group (mm): local, entering, passing")
    vertical_layers = [layer for layer in layers if layer in VERTICAL] or layers
    classes = ("local", "entering", "passing")
    print(f"  {'group':<13} " + " ".join(f"{layer[:1] + layer[-1] + ' ' + kind[:4]:>10}"
                                         for layer in vertical_layers for kind in classes))
    for group in GROUPS + ["all"]:
        row = [sum(value for key, value in length.items()
                   if (group == "all" or key[0] == group) and key[1] == kind and key[2] == layer) / 1000
               for layer in vertical_layers for kind in classes]
        if sum(row):
            print(f"  {group:<13} " + " ".join(f"{value:10.1f}" for value in row))

    if args.congestion:
        text = open(args.congestion).read()
        for kind in ("Vertical", "Horizontal"):
            edges = 0
            named = collections.Counter()
            for block in re.split(r"violation type: ", text)[1:]:
                if not block.startswith(kind):
                    continue
                box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", block)
                if not box:
                    fail("a congestion entry without a bbox")
                x1, _, x2, _ = map(float, box.groups())
                if not (strip_low <= (x1 + x2) / 2 <= strip_high):
                    continue
                edges += 1
                for name in re.findall(r"net:(\S+)", block):
                    name = unescape(name)
                    if name not in root_of:
                        fail(f"congested net {name} is not in the DEF")
                    named[tree_group[root_of[name]]] += 1
            print()
            print(f"Crowded gcells in the strip, {kind.lower()} congestion: {edges}; nets named there by group")
            total = sum(named.values())
            for group, value in named.most_common():
                print(f"  {group:<13} {value:7d}  {100 * value / total:5.1f}%")

    if args.csv:
        with open(args.csv, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["y_um", "group", "class", "layer", "wires"])
            for cut in cuts:
                for (group, kind, layer), value in sorted(counts[cut].items()):
                    writer.writerow([f"{cut:.1f}", group, kind, layer, value])


if __name__ == "__main__":
    main()
