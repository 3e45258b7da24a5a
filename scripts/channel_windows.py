#!/usr/bin/env python3
"""DRC windows over the line-store channels and the macros' edges"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
# Size of the line-store macro in um, wide side first
MACRO_SIZE = {"fakeram7_256x256": (33.25, 84.0), "fakeram_256x128": (16.72, 84.0)}


def read_macros(path, master):
    units = None
    die = None
    boxes = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS"):
                units = int(line.split()[3])
            match = DIEAREA.match(line)
            if match:
                die = [int(value) for value in match.groups()]
            match = COMPONENT.match(line)
            if match and match.group(2) == master:
                width, height = MACRO_SIZE[master]
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                boxes.append((match.group(1), (x, y, x + width, y + height)))
    if units is None or die is None or not boxes:
        sys.exit("channel_windows: %s has no units, die area or %s macro" % (path, master))
    return [value / units for value in die], boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--macro", default="fakeram7_256x256", choices=sorted(MACRO_SIZE))
    parser.add_argument("--grid", nargs=2, type=int, default=(28, 22), metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--edge", type=float, default=1.5, help="strip along each macro edge, in um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    die, boxes = read_macros(args.def_file, args.macro)
    columns, rows = args.grid
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows

    # Collect the areas: each channel between the two macros of a pair, and a strip along every macro edge
    areas = []
    for index, (name, box) in enumerate(boxes):
        for other_name, other in boxes[index + 1:]:
            same_row = abs(box[1] - other[1]) < 1.0
            gap = max(other[0] - box[2], box[0] - other[2])
            pair = re.sub(r"u_ram\d", "", name) == re.sub(r"u_ram\d", "", other_name)
            if same_row and pair and 0 < gap < 40:
                areas.append(("channel", (min(box[2], other[2]), box[1], max(box[0], other[0]), box[3])))
        x0, y0, x1, y1 = box
        strip = args.edge
        areas += [("edge", (x0 - strip, y0, x0 + strip, y1)), ("edge", (x1 - strip, y0, x1 + strip, y1)),
                  ("edge", (x0, y0 - strip, x1, y0 + strip)), ("edge", (x0, y1 - strip, x1, y1 + strip))]

    # List every window that an area touches, the channel reason first
    windows = {}
    for reason, (x0, y0, x1, y1) in sorted(areas, key=lambda area: area[0] != "channel"):
        for column in range(max(0, int(x0 / width)), min(columns - 1, int(x1 / width)) + 1):
            for row in range(max(0, int(y0 / height)), min(rows - 1, int(y1 / height)) + 1):
                windows.setdefault((column, row), reason)
    with open(args.output, "w") as stream:
        for (column, row), reason in sorted(windows.items(), key=lambda item: (item[0][1], item[0][0])):
            stream.write("%d %d %s\n" % (column, row, reason))
    counts = {reason: sum(1 for value in windows.values() if value == reason) for reason in ("channel", "edge")}
    print("channel_windows: %d macros, %d windows (%d in channels, %d on macro edges) into %s"
          % (len(boxes), len(windows), counts["channel"], counts["edge"], args.output))


if __name__ == "__main__":
    main()
