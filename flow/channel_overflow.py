#!/usr/bin/env python3
"""Global-route overflow by line-store channel"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_floorplan import PLATFORM, Def, read_lef_masters  # noqa: E402

MACRO = re.compile(r"^u_ls(\d)[./]u_ram(\d)[./]u_macro$")
MARKER = re.compile(r"violation type: (\w+) congestion.*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="floorplan or later DEF")
    parser.add_argument("--macro", required=True, help="line-store macro master")
    parser.add_argument("--mouth", type=float, default=6.0, help="reach of a channel's mouth into the band, um")
    parser.add_argument("reports", nargs="*", help="congestion reports of the global route")
    args = parser.parse_args()

    masters = read_lef_masters([os.path.join(PLATFORM, "lef", args.macro + ".lef")])
    width, height = masters[args.macro]["size"]
    design = Def(args.layout)

    # Each store's channel lies between its two macros, with its mouth on the band
    boxes = {}
    for name, (master, location) in design.components.items():
        match = MACRO.match(name)
        if match and location:
            boxes.setdefault(match.group(1), {})[match.group(2)] = (location[0], location[1])
    channels = {}
    for store, macros in sorted(boxes.items()):
        if set(macros) != {"0", "1"}:
            sys.exit("channel_overflow: line store %s has macros %s" % (store, sorted(macros)))
        x0 = min(macros["0"][0], macros["1"][0]) + width
        x1 = max(macros["0"][0], macros["1"][0])
        y0 = macros["0"][1]
        north = y0 > design.die[3] / 2
        channels[store] = (x0, y0 - args.mouth if north else y0, x1, y0 + height + (0 if north else args.mouth))
    if not channels:
        sys.exit("channel_overflow: no line-store macros of %s in %s" % (args.macro, args.layout))

    # The router writes a report only where its route left overflow
    for path in args.reports:
        if not os.path.exists(path):
            print("channel_overflow: %s not written, no overflow" % os.path.basename(path))
            continue
        markers = [(kind, (float(a) + float(c)) / 2, (float(b) + float(d)) / 2)
                   for kind, a, b, c, d in MARKER.findall(open(path).read())]
        counts = {store: 0 for store in channels}
        outside = 0
        for kind, x, y in markers:
            for store, (x0, y0, x1, y1) in channels.items():
                if x0 <= x <= x1 and y0 <= y <= y1:
                    counts[store] += 1
                    break
            else:
                outside += 1
        print("channel_overflow: %s, %s, %d elsewhere" % (os.path.basename(path), ", ".join(
            "ls%s %d" % (store, counts[store]) for store in sorted(counts)), outside))
    for store, (x0, y0, x1, y1) in sorted(channels.items()):
        print("channel_overflow: ls%s channel (%.1f, %.1f) to (%.1f, %.1f)" % (store, x0, y0, x1, y1))


if __name__ == "__main__":
    main()
