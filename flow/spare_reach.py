#!/usr/bin/env python3
"""Distance from each register to the nearest spare flop of its clock"""

import argparse
import glob
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_floorplan import PLATFORM, SPARE_PREFIX, Def, Netlist, read_lef_masters  # noqa: E402

REGISTER_PREFIXES = ("SDF", "DFF")


def centre(design, masters, name):
    master, location = design.components[name]
    if location is None:
        sys.exit("spare_reach: %s is not placed" % name)
    x, y, orient = location
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2.0, y + height / 2.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF")
    parser.add_argument("--macro", action="append", default=[], help="macro master whose LEF the DEF needs")
    parser.add_argument("--reach", type=float, help="farthest a register may stand from its spare flop, um")
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(PLATFORM, "lef", name + ".lef") for name in args.macro]
    masters = read_lef_masters(lefs)
    print("spare_reach: reading %s" % args.layout)
    design = Def(args.layout)
    netlist = Netlist(design, masters)

    # Sort the registers and the spare flops by the clock port that drives them
    registers = {}
    flops = {}
    for name, (master, location) in design.components.items():
        if not master.startswith(REGISTER_PREFIXES):
            continue
        clock = netlist.clock_port(netlist.net(name, "CLK"))
        if name.startswith(SPARE_PREFIX):
            flops.setdefault(clock, []).append(centre(design, masters, name))
        else:
            registers.setdefault(clock, []).append((name, centre(design, masters, name)))
    if not flops:
        sys.exit("spare_reach: no spare flops in %s" % args.layout)

    failed = False
    for clock in sorted(registers, key=str):
        sites = flops.get(clock, [])
        if not sites:
            print("spare_reach: FAIL %s has %d registers and no spare flop" % (clock, len(registers[clock])))
            failed = True
            continue
        worst = (-1.0, None, None)
        beyond = 0
        for name, (x, y) in registers[clock]:
            distance = min(math.hypot(x - sx, y - sy) for sx, sy in sites)
            if args.reach is not None and distance > args.reach:
                beyond += 1
            if distance > worst[0]:
                worst = (distance, name, (x, y))
        verdict = "FAIL" if beyond else "PASS"
        print("spare_reach: %s %s, %d registers, %d spare flops, farthest %.1f um (%s at %.1f, %.1f)%s"
              % (verdict, clock, len(registers[clock]), len(sites), worst[0], worst[1], worst[2][0], worst[2][1],
                 ", %d beyond %.0f um" % (beyond, args.reach) if beyond else ""))
        failed = failed or beyond > 0
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
