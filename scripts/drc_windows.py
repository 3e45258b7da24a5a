#!/usr/bin/env python3
"""Windows of the die that the sign-off's DRC runs judged"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_map import write_png  # noqa: E402

PIN_LAYER = 235
# The M5 straps run up and the M6 straps across the whole core every 5.4 um,
# and a window holds whole shapes, so their extent in a window gives its place.
VERTICAL_STRAPS = 50
HORIZONTAL_STRAPS = 60


def window_centre(path):
    """Centre of a window, from the extent of the straps that cross it"""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    centre = [None, None]
    boxes = []
    for index in layout.layer_indexes():
        layer = layout.get_info(index).layer
        box = top.bbox_per_layer(index)
        if box.empty() or layer == PIN_LAYER:
            continue
        box = box.to_dtype(layout.dbu)
        boxes.append(box)
        if layer == VERTICAL_STRAPS:
            centre[0] = (box.left + box.right) / 2
        elif layer == HORIZONTAL_STRAPS:
            centre[1] = (box.bottom + box.top) / 2
    if not boxes:
        return None

    # Without a strap, as in the keep-out, take the median extent of the layers
    def median(values):
        values = sorted(values)
        return values[len(values) // 2]

    if centre[0] is None:
        centre[0] = (median(box.left for box in boxes) + median(box.right for box in boxes)) / 2
    if centre[1] is None:
        centre[1] = (median(box.bottom for box in boxes) + median(box.top for box in boxes)) / 2
    return tuple(centre)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs, each with its window*.gds")
    parser.add_argument("--die", nargs=2, type=float, default=(277.344, 214.38), metavar=("WIDTH", "HEIGHT"),
                        help="die in um, the outline of releases 3.1 and 3.2 by default")
    parser.add_argument("--grid", nargs=2, type=int, default=(28, 22), metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--png", help="map of the windows: judged in grey, never judged in red")
    parser.add_argument("--need", help="list of windows that must be judged (column, row, reason), as changed_windows.py writes it")
    args = parser.parse_args()

    columns, rows = args.grid
    width = args.die[0] / columns
    height = args.die[1] / rows
    judged = {}
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "window*.gds")), key=lambda name: int(re.findall(r"\d+", os.path.basename(name))[0]))
        if not files:
            sys.exit("drc_windows: no window GDS in %s" % run)
        found = set()
        for path in files:
            centre = window_centre(path)
            if centre is None:
                sys.exit("drc_windows: %s holds no shapes" % path)
            found.add((int(centre[0] / width), int(centre[1] / height)))
        if len(found) != len(files):
            sys.exit("drc_windows: %d windows of %s map to %d grid places" % (len(files), run, len(found)))
        new = found - set(judged)
        for place in found:
            judged.setdefault(place, run)
        print("drc_windows: %s judged %d windows, %d not judged before, %d of %d so far"
              % (run, len(found), len(new), len(judged), columns * rows))

    missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in judged]
    print("drc_windows: %d of %d windows judged (%.0f%%), %d never judged"
          % (len(judged), columns * rows, 100.0 * len(judged) / (columns * rows), len(missing)))
    for row in range(rows - 1, -1, -1):
        line = "".join("#" if (column, row) in judged else "." for column in range(columns))
        print("drc_windows: row %2d (y %6.1f) %s" % (row, row * height, line))
    if args.need:
        with open(args.need) as stream:
            needed = {(int(words[0]), int(words[1])): words[2] for words in (line.split() for line in stream) if words}
        if not needed:
            sys.exit("drc_windows: %s lists no window" % args.need)
        unjudged = sorted(place for place in needed if place not in judged)
        for place in sorted(needed, key=lambda place: (place[1], place[0])):
            print("drc_windows: needed window %d %d (%s) %s" % (place[0], place[1], needed[place],
                  "judged in %s" % judged[place] if place in judged else "NOT JUDGED"))
        print("drc_windows: %d of %d needed windows judged" % (len(needed) - len(unjudged), len(needed)))
    if args.png:
        scale = 8
        pixels = []
        for y in range(rows * scale):
            row = rows - 1 - y // scale
            for x in range(columns * scale):
                column = x // scale
                edge = x % scale == 0 or y % scale == 0
                pixels.append((255, 255, 255) if edge else (150, 150, 150) if (column, row) in judged else (220, 40, 40))
        write_png(args.png, pixels, columns * scale, rows * scale)
        print("drc_windows: wrote %s" % args.png)
    if args.need and unjudged:
        sys.exit("drc_windows: %d needed windows were never judged" % len(unjudged))


if __name__ == "__main__":
    main()
