# GDS of a metal-only change: the streamed layout of the change with the base
# layout's fill, less the shapes that the change removed.
#
#   klayout -zz -r flow/common/eco_gds.py -rd settings=FILL.toml -rd gds=IN.gds
#     -rd base=BASE.gds -rd removed=REMOVED.txt -rd out=OUT.gds
#
# Fill lies on datatype 22 of the top cell, as fill.py writes it. The removed
# list gives layer names and boxes in the DEF's units of 1 nm.

import sys
import tomllib

import klayout.db as db

paths = {name: globals().get(name) for name in ("settings", "gds", "base", "removed", "out")}
for name, value in paths.items():
    if not value:
        sys.exit(f"eco_gds: {name} is not set")
with open(paths["settings"], "rb") as handle:
    settings = tomllib.load(handle)

layout = db.Layout()
layout.read(paths["gds"])
top = layout.top_cell()
base = db.Layout()
base.read(paths["base"])
base_top = base.top_cell()
if base_top.name != top.name:
    sys.exit(f"eco_gds: the base layout's top is {base_top.name}, not {top.name}")
if abs(base.dbu - layout.dbu) > 1e-12 or abs(layout.dbu - 0.001) > 1e-12:
    sys.exit(f"eco_gds: database units differ from 1 nm ({layout.dbu}, {base.dbu})")

numbers = {name: layer["gds"] for name, layer in settings["metal"].items()}
removed = {}
with open(paths["removed"]) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        name, x1, y1, x2, y2 = line.split()
        if name not in numbers:
            sys.exit(f"eco_gds: {name} is not a fill layer")
        removed.setdefault(numbers[name], set()).add((int(x1), int(y1), int(x2), int(y2)))

# The change's own stream holds no fill
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 22 and not top.shapes(index).is_empty():
        sys.exit(f"eco_gds: {info} already holds shapes in {paths['gds']}")

copied = 0
dropped = 0
for index in base.layer_indexes():
    info = base.get_info(index)
    if info.datatype != 22:
        continue
    target = top.shapes(layout.layer(info.layer, 22))
    gone = removed.get(info.layer, set())
    region = db.Region(base_top.shapes(index))
    for polygon in region.each():
        box = polygon.bbox()
        if polygon.is_box() and (box.left, box.bottom, box.right, box.top) in gone:
            gone.discard((box.left, box.bottom, box.right, box.top))
            dropped += 1
            continue
        target.insert(polygon)
        copied += 1
left = sum(len(boxes) for boxes in removed.values())
if left:
    sys.exit(f"eco_gds: {left} removed fill shapes are not in the base layout")

layout.write(paths["out"])
print(f"eco_gds: {copied} fill shapes taken from the base layout, {dropped} left out")
