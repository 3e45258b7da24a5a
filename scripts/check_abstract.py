#!/usr/bin/env python3
"""Block abstract against the final layout"""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db

METALS = ["M%d" % number for number in range(1, 10)]
KEEPOUT_FREE = ["M1", "M2", "M3", "M4", "M5"]
KEEPOUT_SHAPES_ONLY = ["M6", "M7"]

# Cuts of the signal routing, each with the metals below and above it
CUTS = {"V%d" % number: ("M%d" % number, "M%d" % (number + 1)) for number in range(1, 7)}


class Results:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print("check_abstract: %s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failed += 1


def read_lef(path, dbu):
    """Macro, origin, size, pins and obstructions of a one-macro LEF, in database units"""
    def units(value):
        return round(float(value) * dbu)

    macro = {"pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro["name"] = words[1]
            elif keyword == "ORIGIN":
                macro["origin"] = (units(words[1]), units(words[2]))
            elif keyword == "SIZE":
                macro["size"] = (units(words[1]), units(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                layer = None
            elif keyword in ("DIRECTION", "USE") and pin is not None:
                pin[keyword.lower()] = words[1]
            elif keyword == "OBS":
                in_obs = True
                pin = None
                layer = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None or (pin is None and not in_obs):
                    raise ValueError("%s line %d: rectangle outside a pin or obstruction layer" % (path, number))
                box = tuple(units(value) for value in words[1:5])
                if in_obs:
                    macro["obs"].setdefault(layer, []).append(box)
                else:
                    pin["shapes"].append((layer, box))
            elif keyword == "END" and len(words) == 1:
                in_obs = False
                layer = None
            elif keyword == "END" and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif keyword in ("POLYGON", "VIA", "PATH"):
                raise ValueError("%s line %d: %s is not read by this check" % (path, number, keyword))
    for key in ("name", "origin", "size"):
        if key not in macro:
            raise ValueError("%s has no %s" % (path, key))
    return macro


def read_def_pins_text(path):
    """Die area, units and each pin's direction and use, from the DEF text"""
    die = None
    dbu = None
    attributes = {}
    in_pins = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = tuple(int(value) for value in re.findall(r"-?\d+", line))
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                statement += line
                if line.rstrip().endswith(";"):
                    name = statement.split()[1]
                    direction = re.search(r"\+ DIRECTION (\S+)", statement)
                    use = re.search(r"\+ USE (\S+)", statement)
                    attributes[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL")
                    statement = ""
    if die is None or dbu is None or len(die) != 4 or not attributes:
        raise ValueError("%s: no units, rectangular die or pins" % path)
    return die, dbu, attributes


def read_def_shapes(path, tech_lef):
    """Pin shapes by name and the drawn metal and cuts of each layer, through KLayout's DEF reader"""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [tech_lef]
    config.read_lef_with_def = False
    config.pin_property_name = "pin"
    config.produce_blockages = False
    config.produce_placement_blockages = False
    layout = db.Layout()
    layout.read(path, options)
    top = layout.top_cell()
    pins = {}
    metal = {name: db.Region() for name in METALS + list(CUTS)}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        base, _, purpose = name.partition(".")
        if base not in metal or purpose == "LABEL":
            continue
        metal[base].insert(top.begin_shapes_rec(index))
        if purpose == "PIN":
            for shape in top.shapes(index).each():
                box = shape.bbox()
                pins.setdefault(shape.property("pin"), []).append((base, (box.left, box.bottom, box.right, box.top)))
    return pins, metal


def read_pitches(tech_lef):
    pitches = {}
    layer = None
    with open(tech_lef) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif layer in METALS and layer not in pitches and words[:1] == ["PITCH"] and words[-1:] == [";"]:
                pitches[layer] = max(float(value) for value in words[1:-1])
    return pitches


def region(boxes):
    result = db.Region()
    for box in boxes:
        result.insert(db.Box(*box))
    return result.merged()


def describe(found, dbu):
    box = found.bbox()
    return "%.1f um2 around (%.3f, %.3f) to (%.3f, %.3f)" % (
        found.area() / dbu ** 2, box.left / dbu, box.bottom / dbu, box.right / dbu, box.top / dbu)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--keepout", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="PLL keep-out at the northeast corner of the die, in um")
    args = parser.parse_args()

    results = Results()
    try:
        print("check_abstract: reading %s and %s" % (args.lef, args.def_path))
        die, dbu, attributes = read_def_pins_text(args.def_path)
        macro = read_lef(args.lef, dbu)
        def_pins, metal = read_def_shapes(args.def_path, args.tech_lef)
        pitches = read_pitches(args.tech_lef)
    except (OSError, ValueError, RuntimeError) as error:
        print("check_abstract: FAIL read: %s" % error)
        sys.exit(1)

    # Outline, with the macro's origin at the die's lower left corner
    size = (die[2] - die[0], die[3] - die[1])
    results.check("outline", macro["size"] == size and macro["origin"] == (-die[0], -die[1]),
                  "SIZE %s and ORIGIN %s against the die %s" % (macro["size"], macro["origin"], die))
    shift = (die[0], die[1], die[0], die[1])

    # Pins: every one of the layout, with its direction, use, layers and rectangles
    lef_pins = macro["pins"]
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    results.check("pin names", not missing and not extra,
                  "%d in the layout, missing %s, extra %s" % (len(def_pins), missing[:5] or "none", extra[:5] or "none"))
    wrong = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        pin = lef_pins[name]
        placed = Counter((layer, tuple(value + offset for value, offset in zip(box, shift)))
                         for layer, box in pin["shapes"])
        if placed != Counter(def_pins[name]):
            wrong.append("%s shapes" % name)
        elif (pin["direction"], pin["use"]) != attributes.get(name):
            wrong.append("%s is %s %s" % (name, pin["direction"], pin["use"]))
    results.check("pin shapes", not wrong, "%d pins differ%s" % (len(wrong), ": " + ", ".join(wrong[:5]) if wrong else ""))

    outline = db.Region(db.Box(*die))
    keepout = db.Region(db.Box(die[2] - round(args.keepout[0] * dbu), die[3] - round(args.keepout[1] * dbu),
                               die[2], die[3]))
    obs = {layer: region(tuple(value + offset for value, offset in zip(box, shift))
                         for box in macro["obs"].get(layer, [])) for layer in METALS + list(CUTS)}
    pins_by_layer = {layer: [tuple(value + offset for value, offset in zip(box, shift))
                             for pin in lef_pins.values() for name, box in pin["shapes"] if name == layer]
                     for layer in METALS}

    # Keep-out: nothing below M6, and on M6 and M7 only the block's own metal
    for layer in KEEPOUT_FREE:
        found = (obs[layer] + region(pins_by_layer[layer])) & keepout
        results.check("keep-out %s" % layer, found.is_empty(),
                      "free" if found.is_empty() else "obstructed or pinned, " + describe(found, dbu))
    for layer in KEEPOUT_SHAPES_ONLY:
        drawn = metal[layer] & keepout
        found = (obs[layer] & keepout) ^ drawn
        results.check("keep-out %s" % layer, found.is_empty(),
                      "obstruction equals the block's %.2f um2 of metal" % (drawn.area() / dbu ** 2)
                      if found.is_empty() else "obstruction differs from the metal, " + describe(found, dbu))

    # Cover: every layer the block uses, outside the keep-out and one track around each pin
    for layer in METALS:
        if metal[layer].is_empty():
            results.check("cover %s" % layer, obs[layer].is_empty(), "no metal and no obstruction"
                          if obs[layer].is_empty() else "obstructed without metal")
            continue
        clearance = round(pitches[layer] * dbu)
        bands = db.Region()
        for box in pins_by_layer[layer]:
            bands.insert(db.Box(*box).enlarged(clearance, clearance))
        bands.merge()
        free = keepout if layer in KEEPOUT_FREE + KEEPOUT_SHAPES_ONLY else db.Region()
        open_area = outline - free - bands - obs[layer]
        results.check("cover %s" % layer, open_area.is_empty(),
                      "obstructed" if open_area.is_empty() else "open " + describe(open_area, dbu))

        # Metal in the pin bands that is not the pin's own wire must be obstructed
        pin_region = region(pins_by_layer[layer])
        in_bands = metal[layer] & bands
        own = in_bands.interacting(pin_region)
        while True:
            grown = in_bands.interacting(own)
            if grown.count() == own.count():
                break
            own = grown
        exposed = (in_bands - own - pin_region) - obs[layer]
        if not pin_region.is_empty():
            results.check("pin bands %s" % layer, exposed.is_empty(),
                          "other metal obstructed" if exposed.is_empty() else "metal exposed, " + describe(exposed, dbu))

    # Cuts: free in the keep-out between two free metals, and elsewhere obstructed
    # exactly where either metal is, and at each of the block's own cuts
    for layer, (below, above) in CUTS.items():
        if below in KEEPOUT_FREE and above in KEEPOUT_FREE:
            found = obs[layer] & keepout
            results.check("keep-out %s" % layer, found.is_empty(),
                          "free" if found.is_empty() else "obstructed, " + describe(found, dbu))
        if metal[layer].is_empty():
            results.check("cover %s" % layer, obs[layer].is_empty(), "no cuts and no obstruction"
                          if obs[layer].is_empty() else "obstructed without cuts")
            continue
        expected = obs[below] + obs[above] + metal[layer]
        found = obs[layer] ^ expected
        results.check("cover %s" % layer, found.is_empty(), "obstructed as %s and %s, and at %d cuts"
                      % (below, above, metal[layer].count()) if found.is_empty()
                      else "differs from %s and %s, %s" % (below, above, describe(found, dbu)))

    print("check_abstract: %s, %d checks failed" % ("FAIL" if results.failed else "PASS", results.failed))
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
