#!/usr/bin/env python3
"""Keep-out check of the routed layout"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PLATFORM, level_lefs, read_lef_masters, read_level  # noqa: E402

BELOW = ["M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4", "V5"]
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)")


class Findings:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, detail):
        print("check_keepout: %s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_tech(path):
    """Default wire widths and the layers of each fixed via"""
    widths = {}
    vias = {}
    layer = None
    via = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = {"layers": set(), "box": [0.0, 0.0, 0.0, 0.0]}
                layer = None
            elif via and words[0] == "LAYER":
                current = words[1].rstrip(";")
                vias[via]["layers"].add(current)
            elif via and words[0] == "RECT":
                values = [float(value) for value in words[1:5]]
                grow(vias[via]["box"], values)
            elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
    return widths, vias


def grow(box, rect):
    box[0] = min(box[0], rect[0], rect[2])
    box[1] = min(box[1], rect[1], rect[3])
    box[2] = max(box[2], rect[0], rect[2])
    box[3] = max(box[3], rect[1], rect[3])


def def_via(statement, units):
    """Layers and extent of a via of the DEF's VIAS section"""
    layers = set()
    box = [0.0, 0.0, 0.0, 0.0]
    for rect in re.finditer(r"RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
        layers.add(rect.group(1))
        grow(box, [int(value) / units for value in rect.groups()[1:]])
    rule = re.search(r"LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
    if rule:
        layers.update(rule.groups())
        cut = [int(value) for value in re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", statement).groups()]
        spacing = [int(value) for value in re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", statement).groups()]
        enclosure = [int(value) for value in re.search(r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)",
                                                        statement).groups()]
        rows, columns = (int(value) for value in re.search(r"ROWCOL\s+(\d+)\s+(\d+)", statement).groups())
        width = columns * cut[0] + (columns - 1) * spacing[0] + 2 * max(enclosure[0], enclosure[2])
        height = rows * cut[1] + (rows - 1) * spacing[1] + 2 * max(enclosure[1], enclosure[3])
        grow(box, [-width / 2 / units, -height / 2 / units, width / 2 / units, height / 2 / units])
    return {"layers": layers, "box": box}


def statements(stream, first_line):
    """Statements of a DEF section, from the line after its header to END"""
    text = []
    for line in stream:
        if line.startswith("END "):
            break
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(" ".join(text).split())
            text = []


def overlaps(box, keepout):
    return box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]


def wiring(statement, units, widths, vias, special):
    """Every wire and via of a net statement, as (layers, box)"""
    for part in re.split(r"\s(?=(?:\+\s*)?(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s)", statement):
        words = re.match(r"(?:\+\s*)?(ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)(.*)", part)
        if not words:
            continue
        layer = words.group(2)
        tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", words.group(3))
        width = widths.get(layer, 0.0)
        if special and tokens and tokens[0].isdigit():
            width = int(tokens[0]) / units
        half = width / 2
        x = y = None
        previous = None
        rect_next = False
        for token in tokens:
            if token.startswith("("):
                values = token.strip("()").split()
                if rect_next:
                    rect_next = False
                    if len(values) == 4 and x is not None:
                        dx0, dy0, dx1, dy1 = (int(value) / units for value in values)
                        yield {layer}, (x + dx0, y + dy0, x + dx1, y + dy1)
                    continue
                x = x if values[0] == "*" else int(values[0]) / units
                y = y if values[1] == "*" else int(values[1]) / units
                if previous is not None:
                    x0, y0 = previous
                    yield {layer}, (min(x0, x) - half, min(y0, y) - half, max(x0, x) + half, max(y0, y) + half)
                previous = (x, y)
            elif token == "RECT":
                rect_next = True
            elif token in vias and x is not None:
                box = vias[token]["box"]
                yield vias[token]["layers"], (x + box[0], y + box[1], x + box[2], y + box[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="flow/config.mk", help="layout settings with SFG_KEEPOUT")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--level", help="level of the layout, by default the design of --config")
    args = parser.parse_args()

    findings = Findings()
    if not os.path.isfile(args.layout):
        print("check_keepout: FAIL layout: %s is missing" % args.layout)
        return 1
    settings, plan = read_level(args.config, level=args.level)
    if "SFG_KEEPOUT" not in settings:
        print("check_keepout: FAIL settings: no SFG_KEEPOUT in %s" % args.config)
        return 1
    keepout_width, keepout_height = (float(value) for value in settings["SFG_KEEPOUT"].split())
    technology = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
    widths, vias = read_tech(technology)
    masters = read_lef_masters(sorted(level_lefs(plan)))

    # Read the layout section by section
    print("check_keepout: reading %s" % args.layout)
    units = 1000
    keepout = None
    cells = []
    signal = []
    supply = []
    pins = []
    blocked = set()
    unread = []
    counts = {"cells": 0, "nets": 0, "special nets": 0, "pins": 0}
    with open(args.layout) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) / units for value in re.findall(r"-?\d+", line)]
                keepout = (die[2] - keepout_width, die[3] - keepout_height, die[2], die[3])
                print("check_keepout: keep-out (%.3f %.3f) to (%.3f %.3f)" % keepout)
            elif words[0] == "VIAS":
                for statement in statements(stream, line):
                    name = statement.split()[1]
                    vias[name] = def_via(statement, units)
            elif words[0] == "COMPONENTS":
                for statement in statements(stream, line):
                    counts["cells"] += 1
                    match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
                    place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                                      statement)
                    if not match or not place:
                        continue
                    if match.group(2) not in masters:
                        unread.append("cell %s of unknown master %s" % (match.group(1), match.group(2)))
                        continue
                    width, height = masters[match.group(2)]["size"]
                    if place.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(place.group(1)) / units, int(place.group(2)) / units
                    if overlaps((x, y, x + width, y + height), keepout):
                        cells.append(match.group(1))
            elif words[0] == "PINS":
                for statement in statements(stream, line):
                    counts["pins"] += 1
                    name = statement.split()[1]
                    place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                    for layer, *rect in re.findall(r"LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                   statement):
                        if layer not in BELOW or not place:
                            continue
                        x, y = int(place.group(1)) / units, int(place.group(2)) / units
                        dx0, dy0, dx1, dy1 = (int(value) / units for value in rect)
                        if overlaps((x + min(dx0, dx1), y + min(dy0, dy1), x + max(dx0, dx1), y + max(dy0, dy1)),
                                    keepout):
                            pins.append("%s on %s" % (name, layer))
            elif words[0] == "BLOCKAGES":
                for statement in statements(stream, line):
                    layer = re.search(r"LAYER\s+(\S+)", statement)
                    for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                            statement):
                        box = [int(value) / units for value in rect.groups()]
                        if layer and box[0] <= keepout[0] + 1e-6 and box[1] <= keepout[1] + 1e-6 and \
                                box[2] >= keepout[2] - 1e-6 and box[3] >= keepout[3] - 1e-6:
                            blocked.add(layer.group(1))
            elif words[0] in ("SPECIALNETS", "NETS"):
                special = words[0] == "SPECIALNETS"
                found = supply if special else signal
                for statement in statements(stream, line):
                    counts["special nets" if special else "nets"] += 1
                    net = statement.split()[1]
                    for layers, box in wiring(statement, units, widths, vias, special):
                        if layers & set(BELOW) and overlaps(box, keepout):
                            found.append("%s on %s at (%.3f %.3f)" % (net, "/".join(sorted(layers)), box[0], box[1]))

    if keepout is None:
        print("check_keepout: FAIL layout: no DIEAREA in %s" % args.layout)
        return 1
    missing = [name for name, count in counts.items() if count == 0]
    findings.check("sections read", not missing and not unread,
                   "%d cells, %d pins, %d special nets, %d nets%s" % (
                       counts["cells"], counts["pins"], counts["special nets"], counts["nets"],
                       "; missing or unread: " + ", ".join(missing + unread[:3]) if missing or unread else ""))

    def sample(found):
        return (", such as " + found[0]) if found else ""

    findings.check("cells", not cells, "%d cells overlap the keep-out%s" % (len(cells), sample(cells)))
    findings.check("signal routing", not signal,
                   "%d signal wires or vias below M6 overlap the keep-out%s" % (len(signal), sample(signal)))
    findings.check("supply shapes", not supply,
                   "%d supply shapes or vias below M6 overlap the keep-out%s" % (len(supply), sample(supply)))
    findings.check("pins", not pins, "%d pin shapes below M6 in the keep-out%s" % (len(pins), sample(pins)))
    gaps = [layer for layer in BLOCKED_LAYERS if layer not in blocked]
    findings.check("routing blockage", not gaps,
                   "M1 to M5 blocked over the keep-out" if not gaps else "not blocked on " + " ".join(gaps))
    print("check_keepout: %d passed, %d failed" % (findings.passed, findings.failed))
    return 1 if findings.failed else 0


if __name__ == "__main__":
    sys.exit(main())
