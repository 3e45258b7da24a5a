#!/usr/bin/env python3
"""Block abstract from the final layout"""

import argparse
import re
import sys

import klayout.db as db

METALS = ["M%d" % number for number in range(1, 10)]

# Cuts of the signal routing (M1 to M7), each with the metals below and above it.
# V7 and V8 get none, since M8 is obstructed whole and no chip via can land there.
CUTS = {"V%d" % number: ("M%d" % number, "M%d" % (number + 1)) for number in range(1, 7)}
LAYERS = sorted(METALS + list(CUTS), key=lambda name: (int(name[1:]), name))

# The chip places its PLL in the keep-out and routes to it below M6. Above
# that, the block's own shapes there stay obstructed.
KEEPOUT_FREE = ["M1", "M2", "M3", "M4", "M5"]
KEEPOUT_SHAPES_ONLY = ["M6", "M7"]

HEADER = "# Abstract of %s, written by make handoff from the final layout"

# DEF orientation as a turn of (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class LayoutError(ValueError):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


class Layout:
    def __init__(self):
        self.design = None
        self.dbu = None
        self.die = None
        self.pins = []
        self.hard_blockages = []


def statements(lines):
    """Join the lines of a section into the token lists of its statements"""
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []
    if " ".join(text).strip():
        raise LayoutError("a section ends inside a statement")


def place_box(offset, orientation, box):
    if orientation not in ORIENTATIONS:
        raise LayoutError("unknown orientation %s" % orientation)
    turn = ORIENTATIONS[orientation]
    x0, y0 = turn(box[0], box[1])
    x1, y1 = turn(box[2], box[3])
    return (min(x0, x1) + offset[0], min(y0, y1) + offset[1],
            max(x0, x1) + offset[0], max(y0, y1) + offset[1])


def read_box(tokens, index, what):
    """The rectangle ( x0 y0 ) ( x1 y1 ) at tokens[index]"""
    words = tokens[index:index + 8]
    if len(words) != 8 or words[0] != "(" or words[3] != ")" or words[4] != "(" or words[7] != ")":
        raise LayoutError("%s: unread rectangle" % what)
    return (int(words[1]), int(words[2]), int(words[5]), int(words[6]))


def parse_pin(tokens):
    pin = Pin(tokens[1])
    shapes = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", ";", "PORT", "SPECIAL"):
            index += 1
        elif token in ("NET", "DIRECTION", "USE"):
            if token == "DIRECTION":
                pin.direction = tokens[index + 1]
            elif token == "USE":
                pin.use = tokens[index + 1]
            index += 2
        elif token == "LAYER":
            layer = tokens[index + 1]
            index += 2
            if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                raise LayoutError("pin %s: %s is not read" % (pin.name, tokens[index]))
            shapes.append((layer, read_box(tokens, index, "pin " + pin.name)))
            index += 8
        elif token in ("FIXED", "PLACED", "COVER"):
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise LayoutError("pin %s: unread placement" % pin.name)
            offset = (int(tokens[index + 2]), int(tokens[index + 3]))
            pin.shapes += [(layer, place_box(offset, tokens[index + 5], box)) for layer, box in shapes]
            shapes = []
            index += 6
        else:
            raise LayoutError("pin %s: %s is not read" % (pin.name, token))
    if shapes or not pin.shapes or pin.direction is None:
        raise LayoutError("pin %s has unplaced shapes, no shape or no direction" % pin.name)
    return pin


def read_def(path):
    """Design, units, die, pins and hard placement blockages of a DEF"""
    layout = Layout()
    section = None
    lines = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and words[1:2] == [section]:
                    for tokens in statements(lines):
                        if section == "PINS":
                            layout.pins.append(parse_pin(tokens))
                        elif tokens[1] == "PLACEMENT" and "SOFT" not in tokens and "PARTIAL" not in tokens:
                            layout.hard_blockages.append(read_box(tokens, tokens.index("RECT") + 1, "blockage"))
                    section = None
                else:
                    lines.append(line)
            elif words[0] == "DESIGN":
                layout.design = words[1]
            elif words[0] == "UNITS":
                layout.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise LayoutError("the die is not a rectangle")
                layout.die = tuple(numbers)
            elif words[0] in ("PINS", "BLOCKAGES"):
                section = words[0]
                lines = []
    if layout.design is None or layout.dbu is None or layout.die is None or not layout.pins:
        raise LayoutError("%s has no design name, units, die or pins" % path)
    return layout


def read_pitches(tech_lef):
    """Routing pitch of each metal in um, the larger one where a layer has two"""
    pitches = {}
    layer = None
    with open(tech_lef) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["END"] and words[1:2] == [layer]:
                layer = None
            elif layer in METALS and layer not in pitches and words[:1] == ["PITCH"] and words[-1:] == [";"]:
                pitches[layer] = max(float(value) for value in words[1:-1])
    missing = [metal for metal in METALS if metal not in pitches]
    if missing:
        raise LayoutError("%s gives no pitch for %s" % (tech_lef, " ".join(missing)))
    return pitches


def read_metal(def_path, lef_files):
    """Every drawn shape of the layout on each metal and cut, cells and macros included"""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    metal = {name: db.Region() for name in LAYERS}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        base = name.split(".")[0]
        if base in metal and not name.endswith(".LABEL"):
            metal[base].insert(top.begin_shapes_rec(index))
    return metal


def connected(shapes, seed):
    """The shapes that touch the seed, directly or through each other"""
    found = shapes.interacting(seed)
    while True:
        grown = shapes.interacting(found)
        if grown.count() == found.count():
            return found
        found = grown


def obstructions(layout, metal, pitches, keepout):
    """Obstruction of each metal and cut that the block uses, as a merged region"""
    outline = db.Region(db.Box(*layout.die))
    keepout_region = db.Region(db.Box(*keepout))
    result = {}
    for layer in METALS:
        if metal[layer].is_empty():
            continue
        pins = [box for pin in layout.pins for name, box in pin.shapes if name == layer]
        clearance = round(pitches[layer] * layout.dbu)

        # Clear each pin by one track, so that a chip route can land on it
        cutouts = db.Region()
        for box in pins:
            cutouts.insert(db.Box(*box).enlarged(clearance, clearance))
        cutouts = (cutouts & outline).merged()

        free = keepout_region if layer in KEEPOUT_FREE + KEEPOUT_SHAPES_ONLY else db.Region()
        cover = outline - free - cutouts

        # Obstruct the block's own metal where the cover leaves a gap, except the pins' own wires
        pin_region = db.Region()
        for box in pins:
            pin_region.insert(db.Box(*box))
        in_gaps = metal[layer] & (free + cutouts)
        own = connected(in_gaps, pin_region) + pin_region
        result[layer] = (cover + (in_gaps - own)).merged()
        print("write_abstract: %s, %d pins, %.1f um2 of %.1f obstructed"
              % (layer, len(pins), result[layer].area() / layout.dbu ** 2, outline.area() / layout.dbu ** 2))

    # Obstruct each cut wherever either of its metals is obstructed, and at each of the
    # block's own cuts, since cut spacing holds between the vias of one net too
    for layer, (below, above) in CUTS.items():
        if metal[layer].is_empty():
            continue
        result[layer] = (result.get(below, db.Region()) + result.get(above, db.Region()) + metal[layer]).merged()
        print("write_abstract: %s, %.1f um2 of %.1f obstructed"
              % (layer, result[layer].area() / layout.dbu ** 2, outline.area() / layout.dbu ** 2))
    return result


def microns(value, dbu):
    return "%.3f" % (value / dbu)


def write_lef(path, layout, obstruction):
    dbu = layout.dbu
    x0, y0, x1, y1 = layout.die
    lines = [HEADER % layout.design, "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', ""]
    lines += ["MACRO %s" % layout.design,
              "  CLASS BLOCK ;",
              "  FOREIGN %s 0 0 ;" % layout.design,
              "  ORIGIN %s %s ;" % (microns(-x0, dbu), microns(-y0, dbu)),
              "  SIZE %s BY %s ;" % (microns(x1 - x0, dbu), microns(y1 - y0, dbu))]

    def rect(box):
        return "        RECT %s %s %s %s ;" % tuple(microns(value - origin, dbu)
                                                 for value, origin in zip(box, (x0, y0, x0, y0)))

    for pin in sorted(layout.pins, key=lambda pin: pin.name):
        lines += ["  PIN %s" % pin.name,
                  "    DIRECTION %s ;" % pin.direction,
                  "    USE %s ;" % pin.use,
                  "    PORT"]
        for layer in METALS:
            boxes = [box for name, box in pin.shapes if name == layer]
            if boxes:
                lines.append("      LAYER %s ;" % layer)
                lines += [rect(box) for box in boxes]
        lines += ["    END", "  END %s" % pin.name]

    lines.append("  OBS")
    for layer in LAYERS:
        if layer not in obstruction:
            continue
        lines.append("      LAYER %s ;" % layer)
        pieces = obstruction[layer].decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
        boxes = []
        for polygon in pieces.each():
            if not polygon.is_box():
                raise LayoutError("%s: an obstruction is not a rectangle" % layer)
            box = polygon.bbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
        lines += [rect(box) for box in sorted(boxes, key=lambda box: (box[1], box[0], box[3], box[2]))]
    lines += ["  END", "END %s" % layout.design, "", "END LIBRARY", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, repeated")
    parser.add_argument("--keepout", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="PLL keep-out at the northeast corner of the die, in um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        print("write_abstract: reading %s" % args.def_path)
        layout = read_def(args.def_path)
        pitches = read_pitches(args.tech_lef)
        keepout = (layout.die[2] - round(args.keepout[0] * layout.dbu),
                   layout.die[3] - round(args.keepout[1] * layout.dbu), layout.die[2], layout.die[3])
        if keepout not in layout.hard_blockages:
            raise LayoutError("the layout has no hard placement blockage over the keep-out %s" % (keepout,))
        metal = read_metal(args.def_path, [args.tech_lef] + args.lef)
        obstruction = obstructions(layout, metal, pitches, keepout)
        write_lef(args.output, layout, obstruction)
    except (LayoutError, OSError, RuntimeError) as error:
        sys.exit("write_abstract: %s" % error)
    print("write_abstract: wrote %s, %d pins, obstructions on %s"
          % (args.output, len(layout.pins), " ".join(layer for layer in LAYERS if layer in obstruction)))


if __name__ == "__main__":
    main()
