#!/usr/bin/env python3
"""Cell figures of a netlist for the power and area record.

Prints the standard cells (taps, fill, decap and macros left out), their
area from the LEF sizes, the cells with two or more input pins on one net
(joined inputs), the fractional-drive cells (names with xp or x1p), the clock
gates and the flops. Fails on a master that no LEF gives.

Usage: netlist_figures.py NETLIST [--top sfg|sfg_w256]
"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import level_plan, macro_masters  # noqa: E402
from netlist import Netlist  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FRACTIONAL = re.compile(r"(xp\d|x1p\d)")
INPUT_PINS = re.compile(r"^(A|B|C|D|A\d|B\d|C\d|D\d|CI|S|S\d|SE|SI|ENA|CLK|D\d)$")


def lef_sizes(macros):
    sizes = {}
    paths = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    paths += [os.path.join(PLATFORM, "lef", m + ".lef") for m in macros]
    if not paths:
        sys.exit("netlist_figures: no LEF found under %s" % PLATFORM)
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                    name = None
    return sizes


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("netlist")
    ap.add_argument("--top", default="sfg")
    args = ap.parse_args()
    if not os.path.isfile(args.netlist):
        sys.exit("netlist_figures: missing %s" % args.netlist)
    macros = macro_masters(level_plan(args.top))
    sizes = lef_sizes(macros)
    netlist = Netlist(args.netlist, args.top)
    cells = area = joined = fractional = gates = flops = 0
    unknown = set()
    for name, (master, pins) in netlist.instances.items():
        if PHYSICAL.match(master) or master in macros:
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        cells += 1
        area += sizes[master]
        if FRACTIONAL.search(master):
            fractional += 1
        if master.startswith("ICG"):
            gates += 1
        if re.match(r"^(DFF|SDF|ASYNC_DFF)", master):
            flops += 1
        nets = [net for pin, net in pins.items()
                if net and not Netlist.is_output(master, pin) and INPUT_PINS.match(pin)]
        if len(nets) != len(set(nets)):
            joined += 1
    if unknown:
        sys.exit("netlist_figures: no LEF size for %s" % ", ".join(sorted(unknown)))
    print("cells %d" % cells)
    print("cell_area_um2 %.1f" % area)
    print("joined_input_cells %d" % joined)
    print("fractional_drive_cells %d" % fractional)
    print("clock_gates %d" % gates)
    print("flops %d" % flops)


if __name__ == "__main__":
    main()
