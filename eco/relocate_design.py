#!/usr/bin/env python3
"""Relocate a design description into a patched copy of the sources"""

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
args = parser.parse_args()

path = os.path.join(args.copy, "design.json")
with open(path) as stream:
    design = json.load(stream)


# Point a path of the description at the copy, where the copy holds it
def moved(name):
    copied = os.path.join(args.copy, name)
    if not os.path.exists(copied):
        raise SystemExit("relocate_design: %s is not in the copy" % name)
    return copied


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(name) for name in bench[key]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])

with open(path, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print("relocate_design: %s now names %d RTL files and %d bench files in %s"
      % (path, len(design["files"]), len(bench["files"]), args.copy))
