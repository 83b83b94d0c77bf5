#!/usr/bin/env python3
"""Design description of the patched sources, for the change's sign-off."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--sources", required=True, help="folder of the patched rtl/, tb/ and model/")
parser.add_argument("--test", action="append", default=[], help="bench tests added by the change")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

with open(arguments.design) as file:
    design = json.load(file)

# Every source of the design and the bench moves to the patched copy
moved = ("rtl/", "tb/", "model/")


def relocate(path):
    if not path.startswith(moved):
        raise SystemExit(f"{path}: not under {', '.join(moved)}")
    return f"{arguments.sources}/{path}"


design["files"] = [relocate(path) for path in design["files"]]
design["bench"]["files"] = [relocate(path) for path in design["bench"]["files"]]
design["model"] = relocate(design["model"])
for test in arguments.test:
    plusarg = f"+test={test}"
    if plusarg in design["bench"]["plusargs"]:
        raise SystemExit(f"{plusarg} is already a bench run")
    design["bench"]["plusargs"].append(plusarg)

with open(arguments.output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
