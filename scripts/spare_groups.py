#!/usr/bin/env python3
"""Spare cell groups of a placed or final layout, for chip-level ECOs"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import SPARE_PREFIX, Def, Netlist, level_lefs, level_plan, read_lef_masters  # noqa: E402

GROUP = re.compile(r"^(%s([a-z0-9]+)_(\d+))_(\w+)$" % SPARE_PREFIX)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("-o", "--output", required=True, help="CSV to write")
    parser.add_argument("--level", default="sfg", help="level of the layout, for its macros")
    args = parser.parse_args()

    masters = read_lef_masters(level_lefs(level_plan(args.level)))
    print("spare_groups: reading %s" % args.layout)
    design = Def(args.layout)
    netlist = Netlist(design, masters)

    # Collect each group's cells, box and flop clock
    groups = {}
    for name, (master, location) in sorted(design.components.items()):
        match = GROUP.match(name)
        if not match:
            continue
        if location is None:
            sys.exit("spare_groups: %s is not placed" % name)
        group = groups.setdefault(match.group(1), {"unit": "u_" + match.group(2), "index": int(match.group(3)),
                                                   "cells": [], "used": [], "box": None, "clock": None})
        width, height = masters[master]["size"]
        x, y = location[0], location[1]
        box = group["box"]
        group["box"] = (x, y, x + width, y + height) if box is None else \
            (min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height))
        group["cells"].append(match.group(4))

        # A gate or flop is in use once a change has wired its output
        output = "QN" if match.group(4) == "flop" else "Y"
        if not match.group(4).startswith("tie") and netlist.net(name, output):
            group["used"].append(match.group(4))
        if match.group(4) == "flop":
            group["clock"] = netlist.clock_port(netlist.net(name, "CLK"))
    if not groups:
        sys.exit("spare_groups: no spare cells in %s" % args.layout)

    with open(args.output, "w") as output:
        output.write("# Written by scripts/spare_groups.py from the final layout\n")
        output.write("group,unit,clock,x_min_um,y_min_um,x_max_um,y_max_um,cells,used\n")
        for name in sorted(groups, key=lambda key: (groups[key]["unit"], groups[key]["index"])):
            group = groups[name]
            if group["clock"] is None:
                sys.exit("spare_groups: the flop of %s reaches no clock port" % name)
            output.write("%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%s,%s\n"
                         % ((name, group["unit"], group["clock"]) + group["box"]
                            + (" ".join(sorted(group["cells"])), " ".join(sorted(group["used"])))))
    # Distance from each unit's registers to the nearest group's centre
    centres = [((group["box"][0] + group["box"][2]) / 2, (group["box"][1] + group["box"][3]) / 2)
               for group in groups.values()]
    reach = {}
    for name, (master, location) in design.components.items():
        if name.startswith(SPARE_PREFIX) or location is None or not re.match(r"^(SDF|DFF)", master):
            continue
        width, height = masters[master]["size"]
        x, y = location[0] + width / 2, location[1] + height / 2
        nearest = min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres)
        unit = name.split(".")[0]
        reach[unit] = max(reach.get(unit, 0.0), nearest)
    for unit in sorted(reach):
        print("spare_groups: every register of %s within %.1f um of a group" % (unit, reach[unit]))
    print("spare_groups: %d groups, %d cells, %d in use, written to %s"
          % (len(groups), sum(len(group["cells"]) for group in groups.values()),
             sum(len(group["used"]) for group in groups.values()), args.output))


if __name__ == "__main__":
    main()
