#!/usr/bin/env python3
"""Broken copies of a placed or final DEF for the layout checks"""

import argparse
import os
import re
import sys


def plant_wire(lines, layer):
    """Add a short wire on LAYER in the middle of the northeast keep-out to the first routed signal net"""
    die = None
    for line in lines:
        if line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
            break
    if die is None:
        sys.exit("break_def: no DIEAREA")
    x = die[2] - 15000
    y = die[3] - 15000
    in_nets = False
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            in_nets = True
        elif in_nets and "+ ROUTED" in line:
            lines.insert(index + 1, "      NEW %s ( %d %d ) ( %d %d )\n" % (layer, x, y - 2000, x, y + 2000))
            print("break_def: planted a %s wire at (%.3f %.3f) in net %s" % (
                layer, x / 1000, y / 1000, lines[index - 1].split()[1] if lines[index - 1].lstrip().startswith("-")
                else "of line %d" % (index + 1)))
            return lines
    sys.exit("break_def: no routed signal net")


def use_spare_output(lines):
    """Connect the output of the first spare inverter to its group's tie net"""
    for index, line in enumerate(lines):
        match = re.match(r"^(\s*- )(spare_[a-z0-9]+_\d+)_low(\s.*)$", line.rstrip("\n"))
        if match:
            gate = match.group(2) + "_inv_0"
            lines[index] = "%s%s_low ( %s Y )%s\n" % (match.group(1), match.group(2), gate, match.group(3))
            print("break_def: connected %s/Y to net %s_low" % (gate, match.group(2)))
            return lines
    sys.exit("break_def: no spare tie net")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--keepout-wire", metavar="LAYER", help="plant a signal wire in the keep-out")
    mode.add_argument("--spare-output", action="store_true", help="put a spare gate's output to use")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.layout) as stream:
        lines = stream.readlines()
    if args.keepout_wire:
        lines = plant_wire(lines, args.keepout_wire)
    else:
        lines = use_spare_output(lines)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as stream:
        stream.writelines(lines)
    print("break_def: wrote %s" % args.output)


if __name__ == "__main__":
    main()
