#!/usr/bin/env python3
"""Free routing tracks over a block: its exact shapes against its abstract.

A track runs in its layer's direction at the layer's pitch and offset from
the block's origin. It is blocked where a wire of the layer's width on it
would come closer than the layer's spacing to a pin or obstruction. The
abstract must block every track that the shapes block, and must leave free
every track that crosses the block free in the shapes.
"""

import argparse
import sys


def fail(text):
    raise SystemExit(f"abstract tracks: {text}")


def lines_of(path):
    """Each line of a LEF file as words, without comments and semicolons."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in text.splitlines():
        words = line.split("#", 1)[0].replace(";", " ").split()
        if words:
            yield words


def routing_layers(path):
    layers = {}
    layer = None
    for words in lines_of(path):
        key = words[0]
        if key == "LAYER" and len(words) == 2:
            layer = {"name": words[1]}
        elif key == "END" and layer and words[1:] == [layer["name"]]:
            if layer.get("type") == "ROUTING":
                layers[layer["name"]] = layer
            layer = None
        elif layer is None or len(words) < 2:
            continue
        elif key == "TYPE":
            layer["type"] = words[1]
        elif key == "DIRECTION":
            layer.setdefault("direction", words[1])
        elif key == "WIDTH" and len(words) > 2:
            # First row of a spacing table: the spacing of the narrowest wires
            layer.setdefault("spacing", float(words[2]))
        elif key in ("PITCH", "OFFSET", "WIDTH", "SPACING"):
            layer.setdefault(key.lower(), float(words[1]))
    for name, layer in layers.items():
        for key in ("direction", "pitch", "width", "spacing"):
            if key not in layer:
                fail(f"{path}: routing layer {name} has no {key.upper()}")
        layer.setdefault("offset", layer["pitch"] / 2)
    if not layers:
        fail(f"{path}: no routing layers")
    return layers


def macro_shapes(path):
    """Size and the rectangles of pins and obstructions, by layer."""
    size = None
    shapes = {}
    layer = None
    macros = 0
    for words in lines_of(path):
        key = words[0]
        if key == "MACRO":
            macros += 1
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key in ("PORT", "OBS", "END"):
            layer = None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            if layer is None:
                fail(f"{path}: a rectangle outside any layer")
            try:
                x1, y1, x2, y2 = [float(word) for word in words[-4:]]
            except ValueError:
                fail(f"{path}: cannot read {' '.join(words)}")
            shapes.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif key == "POLYGON":
            fail(f"{path}: polygons are not read")
    if macros != 1 or size is None:
        fail(f"{path}: {macros} macros, size {size}")
    return size, shapes


def track_room(layer, size, rects):
    """For each track: position and the free length along it."""
    vertical = layer["direction"] == "VERTICAL"
    across, along = (size[0], size[1]) if vertical else (size[1], size[0])
    pitch, offset = layer["pitch"], layer["offset"]
    reach = layer["width"] / 2 + layer["spacing"]
    count = int((across - offset) // pitch) + 1 if across >= offset else 0
    intervals = [[] for _ in range(count)]
    for x1, y1, x2, y2 in rects:
        low, high, start, end = (x1, x2, y1, y2) if vertical else (y1, y2, x1, x2)
        first = max(0, int((low - reach - offset) // pitch))
        last = min(count - 1, int((high + reach - offset) // pitch) + 1)
        for index in range(first, last + 1):
            position = offset + index * pitch
            if low < position + reach and high > position - reach:
                intervals[index].append((max(0.0, start), min(along, end)))
    room = []
    for index, spans in enumerate(intervals):
        spans.sort()
        blocked = 0.0
        reach_end = 0.0
        for start, end in spans:
            start = max(start, reach_end)
            if end > start:
                blocked += end - start
                reach_end = end
        room.append((offset + index * pitch, along - blocked))
    return room, along


def layer_row(name, layer, size, layout_room, rects):
    """Tracks, free in layout and abstract, room, and the faults of one layer."""
    room_layout, along = layout_room
    room_model, _ = track_room(layer, size, rects)
    free_layout = [position for position, free in room_layout if free >= along - 1e-6]
    free_model = [position for position, free in room_model if free >= along - 1e-6]
    closed = sorted(set(free_layout) - set(free_model))
    opened = [position for (position, free), (_, exact_free) in zip(room_model, room_layout)
              if free > exact_free + 1e-3]
    total = len(room_layout) * along
    faults = []
    if closed:
        faults.append(f"{name}: {len(closed)} of {len(free_layout)} free tracks closed by the abstract,"
                      f" the first at {closed[0]:.2f} um")
    if opened:
        faults.append(f"{name}: {len(opened)} tracks with more room in the abstract than in the layout,"
                      f" the first at {opened[0]:.2f} um")
    return {
        "direction": layer["direction"][0], "tracks": len(room_layout),
        "free_layout": len(free_layout), "free_model": len(free_model),
        "room_layout": 100 * sum(free for _, free in room_layout) / total if total else 0.0,
        "room_model": 100 * sum(free for _, free in room_model) / total if total else 0.0,
        "faults": faults,
    }


def layout_rooms(layers, size, layout):
    return {name: track_room(layer, size, layout.get(name, [])) for name, layer in layers.items()}


def layer_rows(layers, size, rooms, model):
    return {name: layer_row(name, layer, size, rooms[name], model.get(name, [])) for name, layer in layers.items()}


def report(size, rows, factors, out):
    lines = [f"free tracks over the block, {size[0]:.2f} x {size[1]:.2f} um",
             f"{'layer':<10} {'dir':>3} {'bloat':>5} {'tracks':>7} {'free in layout':>15} {'free in abstract':>17}"
             f" {'room in layout':>15} {'room in abstract':>17}"]
    faults = []
    for name, row in rows.items():
        factor = factors.get(name, "")
        lines.append(f"{name:<10} {row['direction']:>3} {factor:>5} {row['tracks']:>7} {row['free_layout']:>15}"
                     f" {row['free_model']:>17} {row['room_layout']:>14.1f}% {row['room_model']:>16.1f}%")
        faults.extend(row["faults"])
    lines.append("")
    lines.extend(f"FAIL {fault}" for fault in faults)
    lines.append(f"abstract tracks: {'FAIL' if faults else 'PASS'}")
    text = "\n".join(lines) + "\n"
    if out:
        with open(out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


def check(options):
    layers = routing_layers(options.tech)
    size, layout = macro_shapes(options.shapes)
    abstract_size, model = macro_shapes(options.abstract)
    if abstract_size != size:
        fail(f"the abstract measures {abstract_size}, the shapes {size}")
    return report(size, layer_rows(layers, size, layout_rooms(layers, size, layout), model), {}, options.report)


def obstruction_sections(path):
    """The text up to the obstructions, and each layer's obstruction lines."""
    head = []
    sections = {}
    layer = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words == ["OBS"]:
                    inside = True
                else:
                    head.append(line)
                continue
            if words == ["END"]:
                break
            if words[:1] == ["LAYER"]:
                layer = words[1]
                sections.setdefault(layer, [])
            elif layer is None:
                fail(f"{path}: obstruction lines before a layer")
            sections[layer].append(line)
    if not inside:
        fail(f"{path}: no obstructions")
    return head, sections


def compose(options):
    """Each layer's obstructions from the largest bloat factor that keeps its tracks."""
    layers = routing_layers(options.tech)
    size, layout = macro_shapes(options.shapes)
    rooms = layout_rooms(layers, size, layout)
    candidates = []
    for entry in options.candidate:
        factor, _, path = entry.partition("=")
        candidates.append((int(factor), path))
    candidates.sort(reverse=True)
    head, _ = obstruction_sections(options.shapes)
    chosen = {name: (0, options.shapes) for name in layers}
    undecided = set(layers)
    for factor, path in candidates:
        if not undecided:
            break
        candidate_size, shapes = macro_shapes(path)
        if candidate_size != size:
            fail(f"{path} measures {candidate_size}, the shapes {size}")
        for name in sorted(undecided):
            if not layer_row(name, layers[name], size, rooms[name], shapes.get(name, []))["faults"]:
                chosen[name] = (factor, path)
                undecided.discard(name)
    sections = {}
    for factor, path in set(chosen.values()):
        sections[path] = obstruction_sections(path)[1]
    text = [head[0], "# Obstructions by layer, each at the largest bloat factor that keeps every\n",
            "# track that crosses the block free: "
            + ", ".join(f"{name} {factor}" for name, (factor, _) in chosen.items()) + "\n"]
    text.extend(head[1:])
    text.append("  OBS\n")
    composed = {}
    for name, (factor, path) in chosen.items():
        lines = sections[path].get(name, [])
        text.extend(lines)
        composed[name] = [line for line in lines if line.split()[:1] == ["RECT"]]
    text.append("  END\n")
    macro = next(line.split()[1] for line in head if line.split()[:1] == ["MACRO"])
    text.append(f"END {macro}\n\nEND LIBRARY\n")
    with open(options.out, "w") as handle:
        handle.writelines(text)
    size, model = macro_shapes(options.out)
    return report(size, layer_rows(layers, size, rooms, model),
                  {name: str(factor) for name, (factor, _) in chosen.items()}, options.report)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function in (("check", check), ("compose", compose)):
        command = commands.add_parser(name)
        command.set_defaults(function=function)
        command.add_argument("--tech", required=True, help="technology LEF")
        command.add_argument("--shapes", required=True, help="abstract with the exact shapes")
        command.add_argument("--report", help="report file")
        if name == "check":
            command.add_argument("--abstract", required=True, help="abstract to judge")
        else:
            command.add_argument("--candidate", action="append", required=True, metavar="FACTOR=LEF",
                                 help="abstract written at a bloat factor")
            command.add_argument("--out", required=True, help="composed abstract")
    options = parser.parse_args()
    sys.exit(options.function(options))


if __name__ == "__main__":
    main()
