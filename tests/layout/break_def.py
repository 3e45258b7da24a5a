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


def die_of(lines):
    for line in lines:
        if line.startswith("DIEAREA"):
            return [int(value) for value in re.findall(r"-?\d+", line)]
    sys.exit("break_def: no DIEAREA")


def units_of(lines):
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            return int(line.split()[3])
    return 1000


def move_cell(lines, name, dx, dy):
    """Move one component by dx and dy in um"""
    units = units_of(lines)
    pattern = re.compile(r"^(\s*- %s \S+ .*\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \).*)$" % re.escape(name))
    for index, line in enumerate(lines):
        match = pattern.match(line.rstrip("\n"))
        if match:
            x = int(match.group(2)) + round(dx * units)
            y = int(match.group(3)) + round(dy * units)
            lines[index] = "%s%d %d%s\n" % (match.group(1), x, y, match.group(4))
            print("break_def: moved %s by (%.3f %.3f) um" % (name, dx, dy))
            return lines
    sys.exit("break_def: no placed component %s" % name)


def move_far(lines, name):
    """Move one component half the die's width towards the other side"""
    die = die_of(lines)
    units = units_of(lines)
    pattern = re.compile(r"^\s*- %s \S+ .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) " % re.escape(name))
    for line in lines:
        match = pattern.match(line)
        if match:
            half = (die[2] - die[0]) / 2 / units
            return move_cell(lines, name, -half if int(match.group(1)) > (die[0] + die[2]) / 2 else half, 0.0)
    sys.exit("break_def: no placed component %s" % name)


def drop_cells(lines, prefix):
    """Remove every component whose name starts with the prefix"""
    pattern = re.compile(r"^\s*- %s\S* " % re.escape(prefix))
    kept = []
    in_components = False
    for line in lines:
        if line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components and pattern.match(line):
            continue
        kept.append(line)
    if len(kept) == len(lines):
        sys.exit("break_def: no component named %s*" % prefix)
    print("break_def: removed %d components named %s*" % (len(lines) - len(kept), prefix))
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--keepout-wire", metavar="LAYER", help="plant a signal wire in the keep-out")
    mode.add_argument("--spare-output", action="store_true", help="put a spare gate's output to use")
    mode.add_argument("--move-cell", nargs=3, action="append", metavar=("NAME", "DX", "DY"),
                      help="move a component by DX and DY um, repeated")
    mode.add_argument("--move-far", metavar="NAME", help="move a component half the die across")
    mode.add_argument("--drop-cells", metavar="PREFIX", help="remove the components named PREFIX*")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.layout) as stream:
        lines = stream.readlines()
    if args.keepout_wire:
        lines = plant_wire(lines, args.keepout_wire)
    elif args.move_cell:
        for name, dx, dy in args.move_cell:
            lines = move_cell(lines, name, float(dx), float(dy))
    elif args.move_far:
        lines = move_far(lines, args.move_far)
    elif args.drop_cells:
        lines = drop_cells(lines, args.drop_cells)
    else:
        lines = use_spare_output(lines)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as stream:
        stream.writelines(lines)
    print("break_def: wrote %s" % args.output)


if __name__ == "__main__":
    main()
