#!/usr/bin/env python3
"""Drawn metal under the block pins of a GDS"""

import argparse
import os
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWING_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDS file, rewritten in place")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"gds_pins: {args.gds} has no single top cell")

    # Copy the top cell's pin shapes to the drawing datatype of their metal
    # where no drawn metal covers them. Pins of unconnected ports have no
    # wire, and the stream has them on the pin datatype alone.
    added = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        pins = db.Region(top.shapes(index))
        drawing = layout.layer(info.layer, DRAWING_DATATYPE)
        bare = pins - db.Region(top.begin_shapes_rec(drawing))
        for polygon in bare.each():
            top.shapes(drawing).insert(polygon)
        added += bare.count()
        print(f"gds_pins: layer {info.layer}, {pins.count()} pins, {bare.count()} pieces without drawn metal")

    temporary = args.gds + ".pins"
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(temporary, options)
    os.replace(temporary, args.gds)
    print(f"gds_pins: {added} pieces of drawn metal added to {args.gds}")


if __name__ == "__main__":
    main()
