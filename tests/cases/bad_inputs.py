#!/usr/bin/env python3
"""Bad inputs for the project's checks, each made from a good one with one fault."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "scan_shift"))
from netlist import read_netlists  # noqa: E402


def instance_statement(text, name):
    """Start and end of an instance's statement in a netlist."""
    escaped = re.escape(name)
    match = re.search(rf"^\s*\S+\s+\\?{escaped}\s*\(", text, flags=re.M)
    if not match:
        raise SystemExit(f"bad inputs: instance {name} not found")
    end = text.index(";", match.end())
    return match.start(), end


def reconnect(text, name, pin, value):
    start, end = instance_statement(text, name)
    statement = text[start:end]
    changed, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({value})", statement)
    if count != 1:
        raise SystemExit(f"bad inputs: {name} has no single {pin} connection")
    return text[:start] + changed + text[end:]


def slow_clock_buffer(options):
    """The leaf buffer that clocks some SRAM capture registers becomes a delay cell."""
    module = read_netlists([options.input])[options.top]
    leaves = [pins["CLK"][0] for name, (cell, pins) in module.instances.items()
              if re.search(options.near, name) and "CLK" in pins and "D" in pins]
    buffers = {pins["X"][0]: name for name, (cell, pins) in module.instances.items()
               if re.match(r"sg13g2_buf_\d+$", cell) and "X" in pins}
    found = [buffers[net] for net in leaves if net in buffers]
    if not found:
        raise SystemExit(f"bad inputs: no clock buffer drives registers like {options.near}")
    name = found[0]
    text = open(options.input).read()
    start, _ = instance_statement(text, name)
    match = re.compile(r"sg13g2_buf_\d+").search(text, start)
    text = text[:match.start()] + options.cell + text[match.end():]
    open(options.output, "w").write(text)
    print(name)


def def_nets(text):
    section = text.index("\nNETS ")
    return section, text.index("\nEND NETS", section)


def trunk_segment(text, layers):
    """The longest straight wire on the given layers of a net with a non-default rule."""
    start, end = def_nets(text)
    best = None
    for net in re.finditer(r"^    - (\S+) [^;]*?\+ NONDEFAULTRULE \S+[^;]*;", text[start:end], flags=re.M | re.S):
        for wire in re.finditer(r"(NEW|ROUTED) (Metal\d) \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", net.group(0)):
            if wire.group(2) not in layers:
                continue
            x1, y1 = int(wire.group(3)), int(wire.group(4))
            x2 = x1 if wire.group(5) == "*" else int(wire.group(5))
            y2 = y1 if wire.group(6) == "*" else int(wire.group(6))
            run = abs(x2 - x1) + abs(y2 - y1)
            if best is None or run > best[0]:
                best = (run, net.group(1), start + net.start() + wire.start(2), start + net.start() + wire.end(2))
    if best is None:
        raise SystemExit("bad inputs: no routed trunk wire on " + ", ".join(layers))
    return best


def trunk_on_metal3(options):
    """The longest Metal5 wire of a trunk net moves to Metal3."""
    text = open(options.input).read()
    _, net, begin, end = trunk_segment(text, ("Metal5",))
    text = text[:begin] + "Metal3" + text[end:]
    open(options.output, "w").write(text)
    print(net)


def trunk_narrowed(options):
    """The longest Metal4 or Metal5 wire of a trunk net takes the default width."""
    text = open(options.input).read()
    _, net, begin, end = trunk_segment(text, ("Metal4", "Metal5"))
    text = text[:end] + " TAPER" + text[end:]
    open(options.output, "w").write(text)
    print(net)


def tight_clock(options):
    """The clock's period is cut to one that cannot be met."""
    text = open(options.input).read()
    text, count = re.subn(rf"(create_clock -name {options.clock} -period )\S+", rf"\g<1>{options.period}", text)
    if count != 1:
        raise SystemExit(f"bad inputs: no single create_clock of {options.clock}")
    open(options.output, "w").write(text)
    print(options.clock)


def scan_enable_late(options):
    """scan_en's shift budget leaves it no time: it changes just before the next edge."""
    text = open(options.input).read()
    text, count = re.subn(r"^(set scan_enable_budget )\S+", rf"\g<1>{options.budget}", text, flags=re.M)
    if count != 1:
        raise SystemExit("bad inputs: no single scan_enable_budget")
    open(options.output, "w").write(text)
    print(options.budget)


def scan_flops(options):
    modules = read_netlists([options.input])
    module = modules[options.top]
    flops = [name for name, (cell, pins) in module.instances.items()
             if "SCD" in pins and "SCE" in pins and pins["SCD"] and not pins["SCD"][0].startswith("1'b")]
    if len(flops) < 3:
        raise SystemExit("bad inputs: too few scan flops")
    return flops


def scan_data_tied(options):
    """One scan flop's SCD is tied low, which cuts its chain."""
    flops = scan_flops(options)
    name = flops[len(flops) // 2]
    text = reconnect(open(options.input).read(), name, "SCD", "1'b0")
    open(options.output, "w").write(text)
    print(name)


def scan_enable_tied(options):
    """One scan flop's SCE is tied low: the chain stays whole but that flop never shifts."""
    flops = scan_flops(options)
    name = flops[len(flops) // 2]
    text = reconnect(open(options.input).read(), name, "SCE", "1'b0")
    open(options.output, "w").write(text)
    print(name)


def unreset_output(options):
    """The flop that drives an output port through buffers loses its reset."""
    modules = read_netlists([options.input])
    module = modules[options.top]
    drivers = {}
    for name, (cell, pins) in module.instances.items():
        for pin in ("Q", "X", "Y", "Q_N"):
            for net in pins.get(pin, []):
                drivers[net] = name
    net = options.port
    for _ in range(8):
        if net not in drivers:
            raise SystemExit(f"bad inputs: {net} has no driver in {options.top}")
        name = drivers[net]
        cell, pins = module.instances[name]
        if "RESET_B" in pins:
            text = reconnect(open(options.input).read(), name, "RESET_B", "1'b1")
            open(options.output, "w").write(text)
            print(name)
            return
        if "A" not in pins:
            raise SystemExit(f"bad inputs: {options.port} is driven through {cell}, not buffers")
        net = pins["A"][0]
    raise SystemExit(f"bad inputs: no flop found behind {options.port}")


def cell_swapped(options):
    """One logic cell takes another master with the same pins, such as an and2 for an or2."""
    module = read_netlists([options.input])[options.top]
    found = [name for name, (cell, pins) in module.instances.items() if cell == options.cell]
    if not found:
        raise SystemExit(f"bad inputs: no {options.cell} in {options.top}")
    name = found[len(found) // 2]
    text = open(options.input).read()
    start, end = instance_statement(text, name)
    statement = text[start:end].replace(options.cell, options.to, 1)
    open(options.output, "w").write(text[:start] + statement + text[end:])
    print(name)


def closing_brace(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("bad inputs: a group is not closed")


def liberty_arc_removed(options):
    """A port of a timing model loses its timing groups of one type."""
    text = open(options.input).read()
    match = re.search(rf'pin\("{re.escape(options.port)}"\)\s*\{{', text)
    if not match:
        raise SystemExit(f"bad inputs: no pin {options.port}")
    end = closing_brace(text, match.start())
    pin = text[match.start():end]
    kept = []
    position = 0
    removed = 0
    for timing in re.finditer(r"timing\(\)\s*\{", pin):
        if timing.start() < position:
            continue
        close = closing_brace(pin, timing.start())
        if re.search(rf"timing_type\s*:\s*{options.type}\s*;", pin[timing.start():close]):
            kept.append(pin[position:timing.start()])
            position = close
            removed += 1
    if not removed:
        raise SystemExit(f"bad inputs: {options.port} has no {options.type} arc")
    kept.append(pin[position:])
    open(options.output, "w").write(text[:match.start()] + "".join(kept) + text[end:])
    print(f"{options.port} {options.type}")


def file_cut(options):
    """A file ends halfway, as after a full disk."""
    text = open(options.input).read()
    open(options.output, "w").write(text[:len(text) // 2])
    print(f"{len(text) // 2} of {len(text)} characters")


def abstract_blanket(options):
    """An abstract's obstruction on one layer becomes a block over the whole outline."""
    text = open(options.input).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, flags=re.M)
    obstructions = re.search(r"^  OBS\n", text, flags=re.M)
    if not size or not obstructions:
        raise SystemExit("bad inputs: no size or obstructions in the abstract")
    blanket = f"    LAYER {options.layer} ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
    open(options.output, "w").write(text[:obstructions.end()] + blanket + text[obstructions.end():])
    print(options.layer)


def scan_gate_bypassed(options):
    """Every scan output's gate with scan_en becomes a buffer of the chain's last Q, as in releases up to 1.4."""
    module = read_netlists([options.input])[options.top]
    outputs = {net for bit in module.bits("scan_out") for net in [bit]}
    drivers = {}
    for name, (cell, pins) in module.instances.items():
        for pin in ("X", "Y"):
            if pin in pins:
                drivers[pins[pin][0]] = (name, cell, pins)
    gates = []
    for net in outputs:
        for _ in range(8):
            if net not in drivers:
                break
            name, cell, pins = drivers[net]
            if re.match(r"sg13g2_and2_\d+$", cell):
                gates.append(name)
                break
            if not re.match(r"sg13g2_buf_\d+$", cell):
                break
            net = pins["A"][0]
    if len(gates) != len(outputs):
        raise SystemExit(f"bad inputs: {len(gates)} scan output gates for {len(outputs)} scan outputs")
    text = open(options.input).read()
    for name in sorted(gates):
        start, end = instance_statement(text, name)
        statement = re.sub(r"sg13g2_and2_\d+", "sg13g2_buf_2", text[start:end], count=1)
        statement, count = re.subn(r",?\s*\.B\([^()]*\)", "", statement)
        if count != 1:
            raise SystemExit(f"bad inputs: {name} has no single B connection")
        text = text[:start] + statement + text[end:]
    open(options.output, "w").write(text)
    print(" ".join(sorted(gates)))


def scan_gate_misfed(options):
    """The first scan output gate takes another port's net in place of scan_en."""
    module = read_netlists([options.input])[options.top]
    gates = sorted(name for name, (cell, pins) in module.instances.items()
                   if re.match(r"sg13g2_and2_\d+$", cell) and name.startswith("scan_out"))
    if not gates:
        raise SystemExit("bad inputs: no scan output gate named scan_out*")
    text = reconnect(open(options.input).read(), gates[0], "B", options.port)
    open(options.output, "w").write(text)
    print(gates[0])


def slack_limit_literal(options):
    """A level's settings with the setup slack limit written as a number, not derived from the period."""
    text = open(options.input).read()
    text, count = re.subn(r"^set worst_slack_limit .*$", f"set worst_slack_limit {options.limit}", text, flags=re.M)
    if count != 1:
        raise SystemExit("bad inputs: no single worst_slack_limit")
    open(options.output, "w").write(text)
    print(options.limit)


def sram_hold_window(options):
    """Hold uncertainty at the SRAM clock pins raised until the worst hold path into an SRAM keeps only LEFT ns."""
    text = open(options.input).read()
    pattern = r"^(set_clock_uncertainty -hold )(\S+)( \[get_pins -hierarchical \*/A_CLK\])$"
    found = re.findall(pattern, text, flags=re.M)
    if len(found) != 1:
        raise SystemExit("bad inputs: no single hold uncertainty on A_CLK")
    value = float(found[0][1]) + float(options.slack) - float(options.left)
    if value <= float(found[0][1]):
        raise SystemExit(f"bad inputs: a slack of {options.slack} ns leaves no room for a window")
    text = re.sub(pattern, rf"\g<1>{value:.4f}\g<3>", text, flags=re.M)
    open(options.output, "w").write(text)
    print(f"{value:.4f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function in [("slow-clock-buffer", slow_clock_buffer), ("trunk-on-metal3", trunk_on_metal3),
                           ("trunk-narrowed", trunk_narrowed), ("tight-clock", tight_clock),
                           ("scan-enable-late", scan_enable_late),
                           ("scan-data-tied", scan_data_tied), ("scan-enable-tied", scan_enable_tied),
                           ("unreset-output", unreset_output), ("cell-swapped", cell_swapped),
                           ("liberty-arc-removed", liberty_arc_removed), ("file-cut", file_cut),
                           ("abstract-blanket", abstract_blanket), ("scan-gate-bypassed", scan_gate_bypassed),
                           ("scan-gate-misfed", scan_gate_misfed), ("slack-limit-literal", slack_limit_literal),
                           ("sram-hold-window", sram_hold_window)]:
        command = commands.add_parser(name, help=function.__doc__)
        command.set_defaults(function=function)
        command.add_argument("input")
        command.add_argument("output")
        if name == "slow-clock-buffer":
            command.add_argument("--cell", default="sg13g2_dlygate4sd3_1")
            command.add_argument("--near", default=r"capture")
        if name == "tight-clock":
            command.add_argument("--clock", default="clk")
            command.add_argument("--period", default="1.0")
        if name == "scan-enable-late":
            command.add_argument("--budget", default="39.9")
        if name == "cell-swapped":
            command.add_argument("--cell", default="sg13g2_and2_1")
            command.add_argument("--to", default="sg13g2_or2_1")
        if name in ("slow-clock-buffer", "scan-data-tied", "scan-enable-tied", "unreset-output", "cell-swapped",
                    "scan-gate-bypassed", "scan-gate-misfed"):
            command.add_argument("--top", required=True)
        if name in ("unreset-output", "liberty-arc-removed", "scan-gate-misfed"):
            command.add_argument("--port", required=True)
        if name == "liberty-arc-removed":
            command.add_argument("--type", required=True)
        if name == "slack-limit-literal":
            command.add_argument("--limit", required=True)
        if name == "sram-hold-window":
            command.add_argument("--slack", required=True)
            command.add_argument("--left", default="0.015")
        if name == "abstract-blanket":
            command.add_argument("--layer", required=True)
    options = parser.parse_args()
    os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
    options.function(options)


if __name__ == "__main__":
    main()
