#!/usr/bin/env python3
"""Traces every scan chain of a netlist from its scan input to its scan output, and writes the shift bench."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import read_netlists  # noqa: E402

REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
LATCH = re.compile(r"^sg13g2_(dllrq|dlhq|dlhr|dlhrq|dllr)_\d+$")
# A scan output's gate: an AND whose other input is the scan enable
GATE = re.compile(r"^sg13g2_and2_\d+$")
GATE_INPUTS = ("A", "B")
REPEATER_OUTPUTS = ("X", "Y")
FLOP_OUTPUTS = ("Q", "Q_N")


class ChainError(Exception):
    pass


class Level:
    """One module with its nets' loads, assigns folded in."""

    def __init__(self, module, modules):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.alias[self.net(target)] = self.net(source)
        self.loads = defaultdict(list)        # net: (instance, pin bit)
        self.outputs = {}                     # (instance, pin bit): net
        for name, (cell, pins) in module.instances.items():
            sub = modules.get(cell)
            for pin, bits in pins.items():
                if sub:
                    names = sub.bits(pin)
                elif len(bits) > 1:
                    names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                else:
                    names = [pin]
                if len(names) != len(bits):
                    raise ChainError(f"{module.name}/{name}: {pin} has {len(bits)} bits, {len(names)} expected")
                for bit_name, net in zip(names, bits):
                    net = self.net(net)
                    self.loads[net].append((name, bit_name))
                    self.outputs[(name, bit_name)] = net
        self.drivers = {}
        for (name, pin), net in self.outputs.items():
            cell = module.instances[name][0]
            if pin in REPEATER_OUTPUTS or pin in FLOP_OUTPUTS or pin == "GCLK":
                self.drivers.setdefault(net, []).append((name, cell))
        self.port_nets = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.port_nets.setdefault(self.net(bit), []).append(bit)

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def is_scan_flop(cell, modules, library_pins):
    return cell not in modules and "SCD" in library_pins.get(cell, ())


def collect_library_pins(modules):
    pins = defaultdict(set)
    for module in modules.values():
        for cell, connections in module.instances.values():
            if cell not in modules:
                pins[cell].update(connections)
    return pins


def source_port(level, net):
    """The input port that drives a net through repeaters, and whether they
    invert it, or (None, False)."""
    inverted = False
    for _ in range(64):
        ports = [bit for bit in level.port_nets.get(net, [])
                 if level.module.directions.get(bit.split("[")[0]) == "input"]
        if ports:
            return ports[0], inverted
        driver = level.drivers.get(net, [])
        if len(driver) != 1 or not REPEATER.match(driver[0][1]):
            return None, False
        pins = level.module.instances[driver[0][0]][1]
        if "A" not in pins:
            return None, False
        inverted ^= driver[0][1].startswith("sg13g2_inv")
        net = level.net(pins["A"][0])
    return None, False


def next_elements(level, starts, modules, library_pins, out_prefix, enable=None):
    """Chain elements reached from (net, inverted) pairs through repeaters,
    and through AND gates whose other input is the scan enable port."""
    found = []
    seen = set()
    queue = list(starts)
    while queue:
        net, inverted = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in level.port_nets.get(net, []):
            if port.startswith(out_prefix) and level.module.directions.get(port.split("[")[0]) == "output":
                found.append(("out", port, None, inverted))
        for instance, pin in level.loads[net]:
            cell = level.module.instances[instance][0]
            if cell in modules:
                if pin.startswith("scan_in"):
                    found.append(("partition", instance, pin, inverted))
            elif REPEATER.match(cell) and pin == "A":
                for output in REPEATER_OUTPUTS:
                    if (instance, output) in level.outputs:
                        queue.append((level.outputs[(instance, output)], inverted ^ cell.startswith("sg13g2_inv")))
            elif GATE.match(cell) and pin in GATE_INPUTS and enable is not None:
                pins = level.module.instances[instance][1]
                other = [name for name in GATE_INPUTS if name != pin]
                port, flipped = source_port(level, level.net(pins[other[0]][0])) if other[0] in pins else (None, False)
                if port == enable and not flipped and (instance, "X") in level.outputs:
                    queue.append((level.outputs[(instance, "X")], inverted))
            elif pin == "SCD" and is_scan_flop(cell, modules, library_pins):
                found.append(("flop", instance, cell, inverted))
            elif pin == "D" and LATCH.match(cell):
                found.append(("latch", instance, cell, inverted))
    return found


def element_outputs(level, instance, inverted):
    starts = []
    for output in FLOP_OUTPUTS:
        if (instance, output) in level.outputs:
            starts.append((level.outputs[(instance, output)], inverted ^ (output == "Q_N")))
    return starts


def trace(modules, library_pins, module_name, in_bit, prefix, inverted, depth=0, enable=None):
    """Elements from a module's scan input bit to one of its scan output bits."""
    module = modules[module_name]
    level = LEVELS.setdefault(module_name, Level(module, modules))
    elements = []
    starts = [(level.net(in_bit), inverted)]
    seen = set()
    last = f"{prefix}{in_bit}"
    while True:
        found = next_elements(level, starts, modules, library_pins, "scan_out", enable)
        if not found:
            raise ChainError(f"chain broken after {last}: it reaches no scan flop, latch or scan output")
        if len(found) > 1:
            names = ", ".join(f"{prefix}{item[1]}" for item in found[:4])
            raise ChainError(f"chain forks after {last}: {names}")
        kind, name, detail, inverted = found[0]
        if kind == "out":
            return elements, name, inverted
        if name in seen:
            raise ChainError(f"chain loops at {prefix}{name}")
        seen.add(name)
        if kind == "partition":
            cell, pins = module.instances[name]
            inner, out_bit, inverted = trace(modules, library_pins, cell, detail, f"{prefix}{name}/", inverted,
                                             depth + 1, enable)
            elements.extend(inner)
            starts = [(level.outputs[(name, out_bit)], inverted)]
            last = f"{prefix}{name}/{out_bit}"
            continue
        elements.append((kind, f"{prefix}{name}", detail, inverted))
        starts = element_outputs(level, name, inverted)
        last = f"{prefix}{name}"


LEVELS = {}


def clock_root(modules, path, net):
    """The clock port that a clock net comes from, through repeaters, clock
    gates and the partitions' clock pins, or None."""
    parts = path.split("/")[:-1]
    levels = [modules_top_name(modules)]
    for part in parts:
        levels.append(modules[levels[-1]].instances[part][0])
    for depth in range(len(levels) - 1, -1, -1):
        level = LEVELS[levels[depth]]
        net = level.net(net)
        for _ in range(64):
            ports = [bit for bit in level.port_nets.get(net, [])
                     if level.module.directions.get(bit.split("[")[0]) == "input"]
            if ports:
                break
            driver = level.drivers.get(net, [])
            if len(driver) != 1:
                return None
            name, cell = driver[0]
            pins = level.module.instances[name][1]
            source = "CLK" if "CLK" in pins else "A"
            if source not in pins:
                return None
            net = level.net(pins[source][0])
        else:
            return None
        if depth == 0:
            return ports[0]
        parent = LEVELS[levels[depth - 1]]
        net = parent.outputs.get((parts[depth - 1], ports[0]))
        if net is None:
            return None
    return None


def modules_top_name(modules):
    return TOP[0]


TOP = []


def clock_order_faults(modules, in_bit, elements, order):
    """Clock domains along a chain: each change must follow the given order and
    stand right behind a lockup latch."""
    faults = []
    runs = []
    domain = None
    behind_latch = False
    for kind, name, cell, _ in elements:
        if kind == "latch":
            behind_latch = True
            continue
        local = name.split("/")[-1]
        owner = modules_top_name(modules)
        for part in name.split("/")[:-1]:
            owner = modules[owner].instances[part][0]
        pins = modules[owner].instances[local][1]
        root = clock_root(modules, name, pins["CLK"][0])
        if root is None:
            faults.append(f"{in_bit}: no clock port found for {name}")
            return faults, runs
        if domain is not None and root != domain:
            allowed = domain in order and root in order and order.index(root) == order.index(domain) + 1
            if not allowed:
                faults.append(f"{in_bit}: clock changes from {domain} to {root} at {name}")
            elif not behind_latch:
                faults.append(f"{in_bit}: clock changes from {domain} to {root} at {name} without a lockup latch")
        if root != domain:
            runs.append([root, 0])
        runs[-1][1] += 1
        domain = root
        behind_latch = False
    return faults, runs


def all_scan_flops(modules, library_pins, module_name, prefix):
    names = []
    for name, (cell, _) in modules[module_name].instances.items():
        if cell in modules:
            names.extend(all_scan_flops(modules, library_pins, cell, f"{prefix}{name}/"))
        elif is_scan_flop(cell, modules, library_pins):
            names.append(f"{prefix}{name}")
    return names


def patch_cells(source, target, delay):
    """A copy of the cell models whose stored outputs change after a delay, so
    that zero-delay clock buffers cannot race the next flop's data."""
    text = open(source).read()
    parts = re.split(r"(?=^module )", text, flags=re.M)
    patched = 0
    for index, part in enumerate(parts):
        if re.search(r"\bihp_(dff|latch)\w*\s*\(", part) and not re.search(r"\bGCLK\b", part):
            part, count = re.subn(r"^(\s*)(buf|not)\s*\((Q|Q_N)\s*,", rf"\1\2 #({delay}) (\3,", part, flags=re.M)
            parts[index] = part
            patched += count
    if not patched:
        raise ChainError(f"no stored output found to delay in {source}")
    with open(target, "w") as handle:
        handle.write("".join(parts))
    return patched


def write_bench(path, top, module, chains, options, partitions):
    lengths = [sum(1 for element in elements if element[0] == "flop") for _, _, elements in chains]
    longest = max(lengths)
    ports = []
    drivers = []
    for port in module.ports:
        width = module.ranges.get(port)
        declaration = f"[{width[0]}:{width[1]}] " if width else ""
        direction = module.directions[port]
        ports.append(f".{port}({port})")
        if direction == "output":
            drivers.append(f"  wire {declaration}{port};")
        elif port in options.clock:
            drivers.append(f"  wire {declaration}{port} = shift_clock;")
        elif port in options.high:
            drivers.append(f"  wire {declaration}{port} = '1;")
        elif port == "scan_in":
            drivers.append(f"  logic {declaration}{port};")
        else:
            drivers.append(f"  wire {declaration}{port} = '0;")
    chain_rows = []
    for index, ((in_bit, out_bit, _), length) in enumerate(zip(chains, lengths)):
        chain_rows.append(f"    '{{{in_bit.split('[')[1].rstrip(']')}, {out_bit.split('[')[1].rstrip(']')}, {length}}}")
    watches = []
    for instance in partitions:
        watches.append(f"    if (dut.{instance}.{options.watch_reset} !== 1'b1) begin\n"
                       f"      if (reset_faults < 5)\n"
                       f"        $display(\"SCAN SHIFT FAIL: %0t {instance}.{options.watch_reset} is %b while shifting\", "
                       f"$time, dut.{instance}.{options.watch_reset});\n"
                       f"      reset_faults++;\n    end")
    text = f"""`timescale 1ns/10ps
module scan_shift_tb;
  localparam int CHAINS = {len(chains)};
  localparam int LONGEST = {longest};
  localparam int CYCLES = 4 * LONGEST;
  localparam real PERIOD = {options.period};
  // in bit, out bit, flops
  localparam int CHAIN [CHAINS][3] = '{{
{(","+chr(10)).join(chain_rows)}
  }};

  logic shift_clock = 1'b0;
{chr(10).join(drivers)}

  {top} dut ({", ".join(ports)});

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // Zeros, then ones, then alternating bits, each as long as the longest chain
  function automatic logic stream(int cycle);
    if (cycle < LONGEST) return 1'b0;
    if (cycle < 2 * LONGEST) return 1'b1;
    return cycle[0];
  endfunction

  int mismatches [CHAINS];
  int reset_faults = 0;

  // Partition resets must stay released through the whole shift
  always @(shift_clock) begin
{chr(10).join(watches) if watches else "    ;"}
  end

  initial begin
    scan_in = '0;
    foreach (mismatches[chain]) mismatches[chain] = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[CHAIN[chain][0]] = stream(cycle);
      #(PERIOD / 2 - 5.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int delay = CHAIN[chain][2];
        automatic logic seen;
        seen = scan_out[CHAIN[chain][1]];
        if (cycle >= delay && cycle < delay + 3 * LONGEST && seen !== stream(cycle - delay)) begin
          if (mismatches[chain] < 5)
            $display("SCAN SHIFT FAIL: chain %0d (scan_in[%0d] to scan_out[%0d]) cycle %0d: %b out, %b expected",
                     chain, CHAIN[chain][0], CHAIN[chain][1], cycle, seen, stream(cycle - delay));
          mismatches[chain]++;
        end
      end
      #(PERIOD / 2 + 5.0);
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: scan_in[%0d] to scan_out[%0d], %0d flops, %0d bits checked, %0d mismatches",
               chain, CHAIN[chain][0], CHAIN[chain][1], CHAIN[chain][2], 3 * LONGEST, mismatches[chain]);
    if (mismatches.sum() != 0 || reset_faults != 0) begin
      $error("SCAN SHIFT FAIL: %0d mismatches, %0d partition reset faults", mismatches.sum(), reset_faults);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
    end
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then partitions'")
    parser.add_argument("--partition", action="append", default=[], help="partition cell whose rst_n is watched")
    parser.add_argument("--clock", action="append", default=[], help="clock port, driven by the shift clock")
    parser.add_argument("--high", action="append", default=[], help="input held at 1 (scan enables, resets)")
    parser.add_argument("--watch-reset", default="rst_n")
    parser.add_argument("--scan-enable", default="scan_en", help="the enable port that gates each scan output")
    parser.add_argument("--clock-order", default="", help="clocks in the order a chain may pass them, by spaces")
    parser.add_argument("--period", type=float, default=40.0)
    parser.add_argument("--cells", required=True, help="the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="other models the netlist needs (SRAMs, primitives)")
    parser.add_argument("--q-delay", default="0.1")
    parser.add_argument("--out", required=True, help="folder for chains.txt, the bench and the cell copy")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    modules = read_netlists(options.netlist)
    if options.top not in modules:
        sys.exit(f"scan shift: no module {options.top} in {options.netlist[0]}")
    module = modules[options.top]
    TOP.append(options.top)
    library_pins = collect_library_pins(modules)
    missing_partitions = [cell for cell in options.partition if cell not in modules]
    if missing_partitions:
        sys.exit(f"scan shift: no netlist of {', '.join(missing_partitions)}")
    partitions = [name for name, (cell, _) in module.instances.items() if cell in options.partition]

    faults = []
    chains = []
    domains = {}
    in_bits = module.bits("scan_in") if "scan_in" in module.ports else []
    if not in_bits:
        faults.append(f"{options.top} has no scan_in port")
    for in_bit in reversed(in_bits):
        try:
            elements, out_bit, inverted = trace(modules, library_pins, options.top, in_bit, "", False,
                                                enable=options.scan_enable)
        except ChainError as error:
            faults.append(f"{in_bit}: {error}")
            continue
        if inverted:
            faults.append(f"{in_bit}: the chain inverts on its way to {out_bit}")
        order_faults, runs = clock_order_faults(modules, in_bit, elements, options.clock_order.split())
        faults.extend(order_faults)
        chains.append((in_bit, out_bit, elements))
        domains[in_bit] = " then ".join(f"{count} on {root}" for root, count in runs)

    used_outputs = [out_bit for _, out_bit, _ in chains]
    for out_bit in set(used_outputs):
        if used_outputs.count(out_bit) > 1:
            faults.append(f"{out_bit} ends more than one chain")
    flops = all_scan_flops(modules, library_pins, options.top, "")
    on_chains = {element[1] for _, _, elements in chains for element in elements if element[0] == "flop"}
    off_chains = [name for name in flops if name not in on_chains]
    if off_chains:
        faults.append(f"{len(off_chains)} of {len(flops)} scan flops are on no chain, such as {', '.join(off_chains[:3])}")

    lines = [f"scan chains of {options.top}, traced from {', '.join(options.netlist)}"]
    for in_bit, out_bit, elements in chains:
        count = sum(1 for element in elements if element[0] == "flop")
        latches = [element[1] for element in elements if element[0] == "latch"]
        partitions_crossed = sorted({element[1].split("/")[0] for element in elements if "/" in element[1]})
        lines.append(f"{in_bit} -> {out_bit}: {count} flops ({domains[in_bit]}), {len(latches)} latches"
                     f"{' (' + ', '.join(latches) + ')' if latches else ''}"
                     f"{', through ' + ', '.join(partitions_crossed) if partitions_crossed else ''}")
    lines.append(f"{len(flops)} scan flops, {len(on_chains)} on chains")
    lines.extend(f"FAIL {fault}" for fault in faults)
    with open(os.path.join(options.out, "chains.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for in_bit, out_bit, elements in chains:
            handle.write(f"\n# {in_bit} -> {out_bit}\n")
            for position, (kind, name, cell, _) in enumerate(elements):
                handle.write(f"{position} {kind} {name} {cell}\n")
    print("\n".join(lines))
    if faults:
        return 1

    cells = os.path.join(options.out, "cells.v")
    patched = patch_cells(options.cells, cells, options.q_delay)
    print(f"cell models: {patched} stored outputs delayed by {options.q_delay} ns in {cells}")
    bench = os.path.join(options.out, "scan_shift_tb.sv")
    write_bench(bench, options.top, module, chains, options, partitions)
    with open(os.path.join(options.out, "files.f"), "w") as handle:
        handle.write("\n".join([bench, *options.netlist, *options.model, "-v", cells]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
