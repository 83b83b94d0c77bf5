#!/usr/bin/env python3
"""Holds the routed dpd_band to its scan chains and clock trunk routing.

Scan: every scan flop sits in exactly one chain, the chains differ in
length by one flop at most, and each chain runs from scan_in[k] through the
flops in the order of chains.txt to scan_out[k], through buffers and delay
cells, and at scan_out through one AND gate with scan_en. Clock: every clock net that drives a buffer, inverter or clock gate of the
tree (a trunk above the leaves) carries the trunk rule
and lies on Metal4 and Metal5, apart from short ways into pins, and never on
Metal4 over an SRAM.
"""

import argparse
import re
import sys

SCAN_MASTERS = re.compile(r"^sg13g2_sdf")
REPEATER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
GATE = re.compile(r"^sg13g2_and2_\d+$")
SCAN_ENABLE = ("PIN", "scan_en")
CLOCK_GATES = {"sg13g2_slgcp_1"}
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_LO", "L_HI"}
TRUNK_LAYERS = {"Metal4", "Metal5"}
# Ways into a buffer's pins from a trunk wire, per pin
ACCESS_UM = 6.0


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        components[unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    section = text[text.index("\nPINS "):text.index("END PINS")]
    outputs = {unescape(name) for name in re.findall(r"^\s*- (\S+) .*?\+ DIRECTION OUTPUT", section, re.M)}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    nets = {}
    for entry in re.split(r"\n\s*- ", section)[1:]:
        name, _, body = entry.partition(" ")
        head = body.split("+", 1)[0]
        pins = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        pins = [(inst, pin) for inst, pin in pins if not (inst == "PIN" and pin in outputs)] \
            + [("PORT", pin) for inst, pin in pins if inst == "PIN" and pin in outputs]
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
        nets[unescape(name)] = {"pins": pins, "rule": rule.group(1) if rule else None,
                                "wires": wires(body) if "+ ROUTED" in body else []}
    return units, components, nets


def wires(body):
    """Straight segments as (layer, x1, y1, x2, y2); patches and vias are left out."""
    found = []
    for piece in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        words = piece.split()
        if not words or "RECT" in words:
            continue
        layer = words[0]
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", piece)
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None and (x, y) != previous:
                found.append((layer, *previous, x, y))
            previous = (x, y)
    return found


class Checker:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'} {name}: {detail}")
        self.failed += not passed


def pin_nets(nets):
    at = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            at[(inst, pin)] = name
    return at


def driver(net, components):
    for inst, pin in net["pins"]:
        if inst == "PIN":
            return ("PIN", pin)
        if inst in components and pin in OUTPUT_PINS:
            return (inst, pin)
    return None


def trace_back(net_name, nets, components, at):
    """Follows a net back through buffers, delay cells and inverters to its
    source: (instance or PIN, pin, inversions)."""
    inversions = 0
    for _ in range(64):
        source = driver(nets[net_name], components)
        if source is None:
            return None
        inst, pin = source
        master = components.get(inst, ("",))[0]
        if inst != "PIN" and (REPEATER.match(master) or INVERTER.match(master)):
            inversions += bool(INVERTER.match(master))
            net_name = at[(inst, "A")]
            continue
        return inst, pin, inversions
    return None


def read_chains(chains_file):
    chains = {}
    for line in open(chains_file):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name = line.split()
        chains.setdefault(int(chain), []).append((int(position), name))
    return {chain: [name for _, name in sorted(rows)] for chain, rows in chains.items()}


def check_scan(checker, units, components, nets, orders):
    at = pin_nets(nets)
    flops = {name for name, (master, *_) in components.items() if SCAN_MASTERS.match(master)}
    listed = [name for order in orders.values() for name in order]
    checker.check("scan chains", sorted(orders) == [0, 1], f"{len(orders)} chains")
    checker.check("scan cover", set(listed) == flops and len(listed) == len(set(listed)),
                  f"{len(listed)} listed, {len(flops)} scan flops, {len(set(listed) - flops)} unknown, {len(flops - set(listed))} left out")
    lengths = [len(order) for order in orders.values()]
    checker.check("scan balance", max(lengths) - min(lengths) <= 1, f"lengths {lengths}")
    for chain, order in sorted(orders.items()):
        broken = []
        expected = ("PIN", f"scan_in[{chain}]")
        for name in order:
            net = at.get((name, "SCD"))
            source = trace_back(net, nets, components, at) if net else None
            if source is None or source[:2] != expected or source[2] % 2:
                broken.append(f"{name}/SCD from {source}")
            expected = (name, "Q")
        port = f"scan_out[{chain}]"
        source = trace_back(at[("PORT", port)], nets, components, at)
        gate = source[0] if source is not None and source[1] == "X" else None
        if gate is None or not GATE.match(components.get(gate, ("",))[0]):
            broken.append(f"{port} from {source}, not from a gate with scan_en")
        else:
            inputs = {pin: trace_back(at[(gate, pin)], nets, components, at) for pin in ("A", "B")}
            enables = [pin for pin, found in inputs.items() if found is not None and found[:2] == SCAN_ENABLE
                       and found[2] % 2 == 0]
            data = [found for pin, found in inputs.items() if pin not in enables[:1]]
            if len(enables) < 1 or data[0] is None or data[0][:2] != expected or data[0][2] % 2:
                broken.append(f"{port} through {gate} from {inputs}")
        checker.check(f"scan chain {chain}", not broken,
                      f"{len(order)} flops, scan_in[{chain}] to {port}" if not broken else "; ".join(broken[:5]))


def check_clock(checker, units, components, nets, macro_sizes):
    at = pin_nets(nets)
    start = at[("PIN", "clk")]
    queue, seen, trunks = [start], set(), []
    while queue:
        name = queue.pop()
        if name in seen:
            continue
        seen.add(name)
        loads = [(inst, pin) for inst, pin in nets[name]["pins"] if inst != "PIN" and pin not in OUTPUT_PINS]
        repeaters = 0
        for inst, pin in loads:
            master = components[inst][0]
            if REPEATER.match(master) or INVERTER.match(master):
                repeaters += 1
                queue.append(at[(inst, "X" if (inst, "X") in at else "Y")])
            elif master in CLOCK_GATES and (inst, "GCLK") in at:
                repeaters += 1
                queue.append(at[(inst, "GCLK")])
        if repeaters:
            trunks.append(name)

    srams = []
    for inst, (master, x, y, orient) in components.items():
        if master in macro_sizes:
            width, height = macro_sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            srams.append((x, y, x + width * units, y + height * units))

    unruled, low, over = [], [], []
    for name in trunks:
        net = nets[name]
        if net["rule"] != "clock_trunk":
            unruled.append(name)
        length = sum(abs(x2 - x1) + abs(y2 - y1) for layer, x1, y1, x2, y2 in net["wires"]
                     if layer not in TRUNK_LAYERS) / units
        if length > ACCESS_UM * len(net["pins"]):
            low.append(f"{name} {length:.1f} um")
        for layer, x1, y1, x2, y2 in net["wires"]:
            if layer == "Metal4" and any(min(x1, x2) < bx2 and max(x1, x2) > bx1 and min(y1, y2) < by2 and max(y1, y2) > by1
                                         for bx1, by1, bx2, by2 in srams):
                over.append(name)
                break
    checker.check("clock trunks", trunks, f"{len(trunks)} nets above the leaves")
    checker.check("clock trunk rule", not unruled, f"{len(unruled)} without the trunk rule {unruled[:5]}")
    checker.check("clock trunk layers", not low,
                  f"{len(low)} nets beyond {ACCESS_UM} um a pin below Metal4 {low[:5]}")
    checker.check("clock trunks over SRAMs", not over, f"{len(over)} nets on Metal4 over an SRAM {over[:5]}")


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def run(units, components, nets, orders, sizes, scan_only=False):
    checker = Checker()
    check_scan(checker, units, components, nets, orders)
    if not scan_only:
        check_clock(checker, units, components, nets, sizes)
    return checker.failed


def self_test(units, components, nets, orders, sizes, scan_only=False):
    """Each fault, made in a copy, must fail the check; the layout as it is must pass."""
    import copy
    if run(units, components, nets, orders, sizes, scan_only):
        return ["the layout as it is"]
    faults = {
        "two flops swapped in chain 0": lambda c, n, o: o[0].insert(1, o[0].pop(2)),
    }
    gates = sorted(name for name, (master, *_) in components.items()
                   if GATE.match(master) and name.startswith("scan_out"))
    reset = next((name for name, net in nets.items() if ("PIN", "rst_n") in net["pins"]), None)
    if gates and reset:
        def misfed(c, n, o):
            for net in n.values():
                if (gates[0], "B") in net["pins"]:
                    net["pins"].remove((gates[0], "B"))
            n[reset]["pins"].append((gates[0], "B"))
        faults["a scan output gate fed by rst_n"] = misfed
        faults["a scan output gate turned into an OR"] = lambda c, n, o: c.update(
            {gates[0]: ("sg13g2_or2_1", *c[gates[0]][1:])})
    else:
        print("FAIL self-test: no scan output gate named scan_out* or no rst_n net")
        return ["the scan output gates"]
    if not scan_only:
        trunk = max((name for name, net in nets.items() if net["rule"] == "clock_trunk"),
                    key=lambda name: sum(abs(x2 - x1) + abs(y2 - y1) for _, x1, y1, x2, y2 in nets[name]["wires"]))
        faults["a trunk without its rule"] = lambda c, n, o: n[trunk].update(rule=None)
        faults["a trunk wire moved to Metal2"] = lambda c, n, o: n[trunk].update(
            wires=[("Metal2", *wire[1:]) for wire in n[trunk]["wires"]])
    missed = []
    for name, fault in faults.items():
        faulty = copy.deepcopy((components, nets, orders))
        fault(*faulty)
        print(f"-- {name}")
        if not run(units, *faulty, sizes, scan_only):
            missed.append(name)
    return missed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--self-test", action="store_true")
    # Before the clock tree only the chains can be judged
    parser.add_argument("--scan-only", action="store_true")
    arguments = parser.parse_args()
    units, components, nets = read_def(arguments.def_file)
    orders = read_chains(arguments.chains)
    sizes = macro_sizes(arguments.macro_lef)
    if arguments.self_test:
        missed = self_test(units, components, nets, orders, sizes, arguments.scan_only)
        print(f"self-test: {'missed ' + ', '.join(missed) if missed else 'every fault failed the check'}")
        sys.exit(1 if missed else 0)
    sys.exit(1 if run(units, components, nets, orders, sizes, arguments.scan_only) else 0)


if __name__ == "__main__":
    main()
