"""Sums the clock breakdown tables (scripts/clock_breakdown.tcl, .csv) into
three groups, the top's registers, the partitions' registers and the SRAM
clock pins, weighted by sinks, and prints one row a run and corner, so that
runs can be set side by side. Usage: breakdown_summary.py CSV [CSV ...]"""
import csv
import sys

STAGES = ["port", "root", "trunk", "pin", "tree", "leaf"]


def kind(group):
    if "SRAM" in group:
        return "SRAM clocks"
    if group.startswith("top "):
        return "top registers"
    return "partition registers"


def main(paths):
    if not paths:
        sys.exit(__doc__)
    head = ["run", "corner", "sinks", "group", "mean", "trunk_n", "tree_n"]
    head += [f"{stage}.{part}" for stage in STAGES for part in ("c", "w")]
    print(" ".join(f"{h:>9}" if i > 3 else f"{h:<20}" for i, h in enumerate(head)))
    for path in paths:
        rows = list(csv.DictReader(open(path)))
        if not rows:
            sys.exit(f"{path}: no rows")
        sums = {}
        for row in rows:
            entry = sums.setdefault(kind(row["group"]), {"sinks": 0})
            count = int(row["sinks"])
            entry["sinks"] += count
            for key, value in row.items():
                if key in ("label", "corner", "group", "sinks"):
                    continue
                entry[key] = entry.get(key, 0.0) + float(value) * count
        for name in ("top registers", "partition registers", "SRAM clocks"):
            entry = sums[name]
            count = entry["sinks"]
            values = [entry["mean"] / count, entry["trunk_cells"] / count, entry["tree_cells"] / count]
            values += [entry[f"{stage}.{part}"] / count for stage in STAGES for part in ("cell", "wire")]
            label = [rows[0]["label"], rows[0]["corner"], str(count), name]
            print(" ".join(f"{v:<20}" for v in label[:2]) + f" {label[2]:>9} {label[3]:<20}"
                  + "".join(f" {v:9.3f}" for v in values))


if __name__ == "__main__":
    main(sys.argv[1:])
