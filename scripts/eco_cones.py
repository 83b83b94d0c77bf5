#!/usr/bin/env python3
"""Fan-in cones of nets in a gate netlist, cut at registers, macros and ports.

Writes a combinational Verilog module whose outputs are the given nets and
whose inputs are the cut points: a register's output takes the register's
name without synthesis's suffix (u_loader.error[0] becomes
u_loader_error_0), a macro's output its instance and pin, and a port its own
name. With --loads it prints each net's driver and loads instead.
"""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl|slgcp|lgcp|sighold)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"{path}: no module")
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        if cell in ("input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                connections[pin] = net
        cells[name] = (cell, connections)
    assigns = dict((left.strip(), right.strip()) for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?);", body, re.M))
    return ports, cells, assigns


def plain(net):
    return net[1:] if net.startswith("\\") else net


def identifier(name):
    name = plain(name)
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"_+", "_", re.sub(r"[^A-Za-z0-9_]", "_", name)).strip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--net", action="append", default=[],
                        help="OUTPUT=NET or OUTPUT=@INSTANCE:PIN, a net to bring out")
    parser.add_argument("--module", default="cone")
    parser.add_argument("--output")
    parser.add_argument("--loads", action="store_true")
    parser.add_argument("--union", help="another cone module: its inputs are declared here too")
    arguments = parser.parse_args()

    ports, cells, assigns = read_netlist(arguments.netlist)
    drivers = {}
    loads = {}
    macro_pins = {}
    for name, (cell, connections) in cells.items():
        for pin, net in connections.items():
            if not net:
                continue
            key = plain(net)
            if pin in OUTPUT_PINS:
                drivers[key] = (name, cell, pin)
            elif not cell.startswith("sg13g2_"):
                macro_pins.setdefault(key, (name, cell, pin))
            else:
                loads.setdefault(key, []).append((name, cell, pin))

    if arguments.loads:
        for request in arguments.net:
            net = plain(request.split("=")[-1])
            print(net, "driver", drivers.get(net), "loads", loads.get(net, []))
        return

    inputs = {}
    kept = {}
    outputs = {}

    def cut(net):
        if net in ("1'b0", "1'b1"):
            return net
        if net in ports and ports[net] == "input":
            name = identifier(net)
        else:
            driver = drivers.get(net, macro_pins.get(net))
            if driver is None:
                sys.exit(f"{net}: no driver in {arguments.netlist}")
            name, cell, pin = driver
            if SEQUENTIAL.match(cell) or not cell.startswith("sg13g2_"):
                name = identifier(name) if pin in ("Q", "GCLK") else identifier(f"{name}_{pin}")
            else:
                walk(name)
                return f"w_{identifier(net)}"
        inputs[name] = net
        return name

    def walk(name):
        if name in kept:
            return
        cell, connections = cells[name]
        kept[name] = None
        mapped = {}
        for pin, net in connections.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                mapped[pin] = f"w_{identifier(plain(net))}"
            else:
                mapped[pin] = cut(plain(net))
        kept[name] = (cell, mapped)

    for request in arguments.net:
        output, net = request.split("=", 1)
        if net.startswith("@"):
            instance, pin = net[1:].rsplit(":", 1)
            instance = instance if instance in cells else "\\" + instance
            net = cells[instance][1][pin]
        outputs[output] = cut(plain(net))

    if arguments.union:
        for name in re.findall(r"^\s*input (\w+)", open(arguments.union).read(), re.M):
            inputs.setdefault(name, "(unused here)")

    lines = [f"// fan-in cones of {arguments.netlist}, written by scripts/eco_cones.py",
             f"module {arguments.module} ("]
    declarations = [f"  input {name}" for name in sorted(inputs)] + [f"  output {name}" for name in outputs]
    lines.append(",\n".join(declarations))
    lines.append(");")
    wires = sorted({net for cell, mapped in kept.values() for pin, net in mapped.items() if net.startswith("w_")})
    for wire in wires:
        lines.append(f"  wire {wire};")
    for index, (name, (cell, mapped)) in enumerate(sorted(kept.items())):
        pins = ", ".join(f".{pin}({net})" for pin, net in sorted(mapped.items()))
        lines.append(f"  {cell} g{index} ({pins});  // {plain(name)}")
    for output, net in outputs.items():
        lines.append(f"  assign {output} = {net};")
    lines.append("endmodule")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{arguments.output}: {len(kept)} cells, {len(inputs)} inputs")
    for name in sorted(inputs):
        print(f"  input {name} <- {inputs[name]}")


main()
