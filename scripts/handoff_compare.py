#!/usr/bin/env python3
"""The top's timing model for the hand-off: its wrapper, its clock tree paths
and its port timing against flat timing of the routed top."""

import argparse
import os
import re
import sys


def fail(text):
    raise SystemExit(f"handoff: {text}")


# Liberty

class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or (group.args and group.args[0] == name))]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def parse_liberty(path):
    """The library group of a Liberty file; fails on anything it cannot read."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path}: cannot read at character {position}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, position))
        position = match.end()
    stack = []
    root = None
    index = 0

    def line_of(offset):
        return text.count("\n", 0, offset) + 1

    while index < len(tokens):
        token, offset = tokens[index]
        if token == "}":
            if not stack:
                fail(f"{path}:{line_of(offset)}: a closing brace too many")
            group = stack.pop()
            group.end = offset + 1
            index += 1
            continue
        name = token
        following = tokens[index + 1][0] if index + 1 < len(tokens) else None
        if following == ":":
            values = []
            index += 2
            while index < len(tokens) and tokens[index][0] != ";":
                if tokens[index][0] in "{}":
                    fail(f"{path}:{line_of(tokens[index][1])}: an attribute without its semicolon")
                values.append(tokens[index][0].strip('"'))
                index += 1
            if index >= len(tokens) or not stack:
                fail(f"{path}:{line_of(offset)}: {name} is cut off")
            stack[-1].attributes[name] = " ".join(values)
            index += 1
            continue
        if following != "(":
            fail(f"{path}:{line_of(offset)}: cannot read '{name}'")
        args = []
        index += 2
        while index < len(tokens) and tokens[index][0] != ")":
            if tokens[index][0] != ",":
                args.append(tokens[index][0].strip('"'))
            index += 1
        if index >= len(tokens):
            fail(f"{path}:{line_of(offset)}: {name}( is cut off")
        index += 1
        after = tokens[index][0] if index < len(tokens) else None
        if after == "{":
            group = Group(name, args, offset)
            if stack:
                stack[-1].groups.append(group)
            elif root is None:
                root = group
            else:
                fail(f"{path}:{line_of(offset)}: a second top group")
            stack.append(group)
            index += 1
        elif after == ";":
            if not stack:
                fail(f"{path}:{line_of(offset)}: {name} outside the library")
            existing = stack[-1].attributes.get(name)
            if isinstance(existing, list):
                existing.append(args)
            else:
                stack[-1].attributes[name] = [args]
            index += 1
        else:
            fail(f"{path}:{line_of(offset)}: {name}(...) is followed by neither a group nor a semicolon")
    if stack:
        fail(f"{path}: the file ends inside {stack[-1].kind}({', '.join(stack[-1].args)})")
    if root is None or root.kind != "library":
        fail(f"{path}: no library group")
    return root, text


def the_cell(library, name, path):
    cells = library.find("cell", name)
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells named {name}")
    return cells[0]


def cell_pins(cell, library):
    """Each pin of the cell by its bit name, with its bus name and range."""
    types = {group.args[0]: group.attributes for group in library.find("type")}
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = (group, None)
        elif group.kind == "bus":
            bus = group.args[0]
            kind = types.get(group.attributes.get("bus_type", bus))
            if kind is None:
                fail(f"bus {bus} has no type")
            span = (int(kind["bit_from"]), int(kind["bit_to"]))
            for pin in group.find("pin"):
                pins[pin.args[0]] = (pin, (bus, span, group))
            if not group.find("pin"):
                low, high = min(span), max(span)
                for bit in range(low, high + 1):
                    pins[f"{bus}[{bit}]"] = (group, (bus, span, group))
    return pins


def arcs(pin_group):
    """{(related pin, timing type)} of a pin."""
    found = set()
    for timing in pin_group.find("timing"):
        found.add((timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational")))
    return found


# Wrapper

def wrapper(options):
    library, _ = parse_liberty(options.liberty)
    cell = the_cell(library, options.cell, options.liberty)
    ports = []
    seen = set()
    for name, (group, bus) in cell_pins(cell, library).items():
        direction = group.attributes.get("direction") or (bus[2].attributes.get("direction") if bus else None)
        if direction not in ("input", "output", "inout"):
            fail(f"{name} has no direction")
        if bus:
            if bus[0] in seen:
                continue
            seen.add(bus[0])
            ports.append((bus[0], direction, f"[{bus[1][0]}:{bus[1][1]}] "))
        else:
            ports.append((name, direction, ""))
    lines = [f"// Empty wrapper around {options.cell}, from {os.path.basename(options.liberty)}",
             f"module {options.cell}_wrapper ("]
    lines.append(",\n".join(f"  {direction} {width}{name}" for name, direction, width in ports))
    lines.append(");")
    lines.append(f"  {options.cell} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrapper: {len(ports)} ports of {options.cell}")


# Clock tree paths

def clock_tree_tables(cell, library, text, path):
    """{(clock, min|max, rise|fall): (values, start, end)} with the text span of each values string."""
    found = {}
    pins = cell_pins(cell, library)
    for name, (group, bus) in pins.items():
        for timing in group.find("timing"):
            kind = timing.attributes.get("timing_type", "")
            if not kind.endswith("_clock_tree_path"):
                continue
            for edge in ("rise", "fall"):
                tables = timing.find(f"cell_{edge}")
                if len(tables) != 1:
                    fail(f"{path}: {name} {kind} has {len(tables)} cell_{edge} tables")
                table = tables[0]
                template = library.find("lu_table_template", table.args[0])
                if not template:
                    fail(f"{path}: no template {table.args[0]}")
                index = template[0].attributes.get("index_1", [[""]])
                first = float(index[0][0].split(",")[0])
                if first != 0.0:
                    fail(f"{path}: {name} {kind} starts at a slew of {first} ns, not 0")
                match = re.search(r'values\s*\(\s*"([^"]+)"', text[table.start:table.end])
                if not match:
                    fail(f"{path}: {name} {kind} cell_{edge} has no values")
                values = [float(value) for value in match.group(1).split(",")]
                start = table.start + match.start(1)
                found[(name, kind.split("_")[0], edge)] = (values, start, table.start + match.end(1), table.args[0])
    return found


def latency(options):
    """Clock tree paths set to the mean late (max) and early (min) arrival at the registers."""
    library, text = parse_liberty(options.liberty)
    cell = the_cell(library, options.cell, options.liberty)
    means = {}
    for line in read_lines(options.means):
        clock, count, late, early = line
        means[clock] = {"max": float(late), "min": float(early), "count": int(count)}
    tables = clock_tree_tables(cell, library, text, options.liberty)
    changes = []
    notes = []
    for clock, figures in means.items():
        for side in ("max", "min"):
            if (clock, side, "rise") not in tables:
                fail(f"{options.liberty}: {clock} has no {side}_clock_tree_path")
            shift = figures[side] - tables[(clock, side, "rise")][0][0]
            for edge in ("rise", "fall"):
                values, start, end, _ = tables[(clock, side, edge)]
                changes.append((start, end, ",".join(f"{value + shift:.5f}" for value in values)))
            notes.append(f"{clock} {side} {tables[(clock, side, 'rise')][0][0]:.3f} to {figures[side]:.3f} ns")
    for start, end, replacement in sorted(changes, reverse=True):
        text = text[:start] + replacement + text[end:]
    first_line = text.index("\n") + 1
    comment = ("/* The setup and hold checks carry the grade's derates. The delays do not:\n"
               "   the reader's design-wide set_timing_derate applies to them, as at the top\n"
               "   to the partitions' views. The clock tree paths are the mean late (max)\n"
               "   and early (min) arrival at the registers of each clock, derates\n"
               "   included, flat through the partitions, for a clock pin at zero slew.\n"
               "   Their slope over slew is the timer's. */\n")
    with open(options.out, "w") as handle:
        handle.write(text[:first_line] + comment + text[first_line:])
    print(f"clock tree paths of {os.path.basename(options.out)}: " + "; ".join(notes))


# Comparison

def read_lines(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return [line.split() for line in lines if line.strip() and not line.startswith("#")]


def read_figures(path):
    figures = {}
    clocks = {}
    for words in read_lines(path):
        if words[0] == "clock" and len(words) == 6:
            clocks[words[1]] = {"late": float(words[2]), "early": float(words[3]),
                                "slew_late": float(words[4]), "slew_early": float(words[5])}
            continue
        if len(words) != 5 or words[1] not in ("input", "output"):
            fail(f"{path}: cannot read '{' '.join(words)}'")
        name, direction, clock, first, second = words
        values = []
        for value in (first, second):
            if value == "none":
                values.append(None)
                continue
            try:
                values.append(float(value))
            except ValueError:
                fail(f"{path}: cannot read '{' '.join(words)}'")
        figures[name] = (direction, clock, values)
    if not figures:
        fail(f"{path}: no port figures")
    return figures, clocks


def table_value(library, values, template, slew):
    """A one-dimensional table at a slew, by linear interpolation."""
    template = library.find("lu_table_template", template)[0]
    index = [float(value) for value in template.attributes["index_1"][0][0].split(",")]
    for position in range(1, len(index)):
        if slew <= index[position] or position == len(index) - 1:
            share = (slew - index[position - 1]) / (index[position] - index[position - 1])
            return values[position - 1] + share * (values[position] - values[position - 1])
    return values[0]


def compare(options):
    nominal = dict(entry.split("=") for entry in options.nominal)
    rows = []
    faults = []
    latency_lines = []
    kinds = {"input": ("setup", "hold"), "output": ("max", "min")}
    for corner in options.corners:
        path = os.path.join(options.liberty_dir, f"{options.cell}_{corner}.lib")
        library, text = parse_liberty(path)
        cell = the_cell(library, options.cell, path)
        pins = cell_pins(cell, library)
        model, model_clocks = read_figures(os.path.join(options.figures, f"model_{corner}.txt"))
        flat, _ = read_figures(os.path.join(options.figures, f"flat_{corner}.txt"))

        # Every port that flat timing times has its arcs in the Liberty and
        # in the timer that read it
        for name, (direction, clock, flat_values) in sorted(flat.items()):
            if flat_values == [None, None]:
                if name in model and model[name][2] != [None, None]:
                    faults.append(f"{corner}: {name} is timed under the wrapper, not flat")
                continue
            if name not in pins:
                faults.append(f"{corner}: {name} is not in {os.path.basename(path)}")
                continue
            found = arcs(pins[name][0])
            needed = [(clock, "setup_rising"), (clock, "hold_rising")] if direction == "input" \
                else [(clock, "rising_edge")]
            for arc in needed:
                if arc not in found:
                    faults.append(f"{corner}: {name} has no {arc[1]} arc on {arc[0]} in {os.path.basename(path)}")
            if name not in model:
                faults.append(f"{corner}: {name} is not timed under the wrapper")
                continue
            for kind, flat_value, model_value in zip(kinds[direction], flat_values, model[name][2]):
                if flat_value is None:
                    faults.append(f"{corner}: {name} {kind} is not timed flat")
                    continue
                if model_value is None:
                    faults.append(f"{corner}: {name} {kind} has no arc in the timer under the wrapper")
                    continue
                difference = model_value - flat_value
                rows.append((corner, name, clock, kind, model_value, flat_value, difference))
                if abs(difference) > options.limit:
                    faults.append(f"{corner}: {name} {kind} differs by {difference:+.3f} ns")

        # Clock latency at the registers as the Liberty gives it, under the
        # grade's drive at the clock pin
        tables = clock_tree_tables(cell, library, text, path)
        if "clk" not in model_clocks:
            faults.append(f"{corner}: no clk arrival under the wrapper")
        for clock, figures in sorted(model_clocks.items()):
            values = {}
            for side, arrival, slew in (("max", figures["late"], figures["slew_late"]),
                                        ("min", figures["early"], figures["slew_early"])):
                if (clock, side, "rise") not in tables:
                    faults.append(f"{corner}: {clock} has no {side}_clock_tree_path")
                    continue
                table, _, _, template = tables[(clock, side, "rise")]
                values[side] = arrival + table_value(library, table, template, slew)
            if len(values) < 2:
                continue
            line = f"{corner:<5} {clock:<8} late {values['max']:.3f} ns, early {values['min']:.3f} ns"
            if clock == "clk" and corner in nominal:
                target = float(nominal[corner])
                line += f", nominal {target:.2f} +- {options.tolerance:.2f} ns"
                if abs(values["max"] - target) > options.tolerance:
                    faults.append(f"{corner}: clk latency {values['max']:.3f} ns in the Liberty,"
                                  f" outside {target:.2f} +- {options.tolerance:.2f} ns")
            latency_lines.append(line)

    lines = ["Port timing of the Liberty against flat timing of the routed top",
             f"(ns; each port at zero delay from its clock at the block's pin; limit {options.limit:.3f} ns)",
             "",
             f"{'corner':<6} {'port':<26} {'clock':<8} {'figure':<6} {'Liberty':>8} {'flat':>8} {'diff':>8}"]
    for corner, name, clock, kind, model_value, flat_value, difference in rows:
        lines.append(f"{corner:<6} {name:<26} {clock:<8} {kind:<6} {model_value:>8.3f} {flat_value:>8.3f}"
                     f" {difference:>+8.3f}")
    lines.append("")
    summary = []
    for corner in options.corners:
        for kind in ("setup", "hold", "max", "min"):
            selected = [row[6] for row in rows if row[0] == corner and row[3] == kind]
            if selected:
                worst = max(selected, key=abs)
                summary.append(f"{corner:<5} {kind:<6} {len(selected):>4} ports, largest difference {worst:+.3f} ns")
    lines.extend(summary)
    lines.append("")
    lines.append("Clock latency at the registers, from the Liberty's clock tree paths under the grade's drive")
    lines.extend(latency_lines)
    lines.append("")
    lines.extend(f"FAIL {fault}" for fault in faults)
    verdict = "FAIL" if faults else "PASS"
    lines.append(f"handoff port timing: {verdict}")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(summary + latency_lines + [f"FAIL {fault}" for fault in faults[:20]]
                    + [f"handoff port timing: {verdict}, table in {options.out}"]))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("wrapper", help="an empty wrapper with the cell's ports")
    command.add_argument("--liberty", required=True)
    command.add_argument("--cell", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(function=wrapper)
    command = commands.add_parser("latency", help="clock tree paths from measured means")
    command.add_argument("--liberty", required=True)
    command.add_argument("--cell", required=True)
    command.add_argument("--means", required=True, help="clock, registers, late and early mean per line")
    command.add_argument("--out", required=True)
    command.set_defaults(function=latency)
    command = commands.add_parser("compare", help="port timing of the Liberty against flat timing")
    command.add_argument("--liberty-dir", required=True)
    command.add_argument("--cell", default="thornback_dpd")
    command.add_argument("--figures", required=True, help="folder of model_CORNER.txt and flat_CORNER.txt")
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--nominal", nargs="*", default=[], metavar="CORNER=NS")
    command.add_argument("--tolerance", type=float, default=0.1)
    command.add_argument("--limit", type=float, required=True, help="largest difference in ns")
    command.add_argument("--out", required=True)
    command.set_defaults(function=compare)
    options = parser.parse_args()
    sys.exit(options.function(options) or 0)


if __name__ == "__main__":
    main()
