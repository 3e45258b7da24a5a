#!/usr/bin/env python3
"""DRC windows that hold a cell or a wire changed since a start layout"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    """Components with their place and master, and the routing text of each signal net"""
    components = {}
    nets = {}
    units = None
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            name = text.split()[1]
            if section == "COMPONENTS":
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                components[name] = (text.split()[2], (int(place.group(1)), int(place.group(2))) if place else None)
            else:
                routed = text.find("+ ROUTED")
                nets[name] = (text[:routed] if routed >= 0 else text, text[routed:] if routed >= 0 else "")
    if units is None or not nets:
        sys.exit("changed_windows: %s has no units or no nets" % path)
    return units, components, nets


def segments(routing):
    """Wire segments of a net's routing, in DEF units, with their layer and any via at their end"""
    for part in re.split(r"\bNEW\b|\+ ROUTED", routing):
        words = part.split()
        if not words:
            continue
        layer = words[0]
        last = None
        for match in POINT.finditer(part):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            via = re.match(r"\s*([A-Za-z]\w*)", part[match.end():])
            via = via.group(1) if via and via.group(1) not in ("RECT", "MASK", "VIRTUAL") else None
            yield layer, (last or (x, y)), (x, y), via
            last = (x, y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the layout before the change")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die in um; by default the final DEF's DIEAREA, which a given die must equal")
    parser.add_argument("--grid", nargs=2, type=int, default=(28, 22), metavar=("COLUMNS", "ROWS"))
    parser.add_argument("-o", "--output", required=True, help="list of windows: column, row and what changed there")
    args = parser.parse_args()

    print("changed_windows: reading %s and %s" % (args.start, args.final))
    units, start_cells, start_nets = read_def(args.start)
    _, final_cells, final_nets = read_def(args.final)
    # Take the die from the layout, since the sign-off cuts its windows from it
    with open(args.final) as stream:
        area = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", stream.read(), re.M)
    if not area:
        sys.exit("changed_windows: no DIEAREA in %s" % args.final)
    die = ((int(area.group(3)) - int(area.group(1))) / units, (int(area.group(4)) - int(area.group(2))) / units)
    if args.die and any(abs(given - read) > 0.01 for given, read in zip(args.die, die)):
        sys.exit("changed_windows: the die given, %.3f x %.3f um, is not the layout's %.3f x %.3f um"
                 % (args.die[0], args.die[1], die[0], die[1]))
    columns, rows = args.grid
    width = die[0] * units / columns
    height = die[1] * units / rows
    print("changed_windows: die %.3f x %.3f um in %d x %d windows" % (die[0], die[1], columns, rows))

    def window(x, y):
        return (min(int(x / width), columns - 1), min(int(y / height), rows - 1))

    reasons = {}

    # New, resized and moved cells, at their origin
    cells = [name for name, state in final_cells.items() if start_cells.get(name) != state]
    for name in cells:
        place = final_cells[name][1]
        if place is None:
            sys.exit("changed_windows: cell %s is not placed" % name)
        reasons.setdefault(window(*place), set()).add("cell")

    # Nets whose pins or wires differ, over every window that a segment of either version crosses
    changed = [name for name in sorted(set(start_nets) | set(final_nets)) if start_nets.get(name) != final_nets.get(name)]
    layers = {}
    for name in changed:
        shapes = []
        for version in (start_nets.get(name), final_nets.get(name)):
            shapes.append(set(segments(version[1])) if version else set())
        for layer, start, end, via in shapes[0] ^ shapes[1]:
            layers.setdefault(layer, set()).add(name)
            if via:
                layers.setdefault(via, set()).add(name)
        for version in (start_nets.get(name), final_nets.get(name)):
            if version is None:
                continue
            for _, (x1, y1), (x2, y2), _ in segments(version[1]):
                (c1, r1), (c2, r2) = window(min(x1, x2), min(y1, y2)), window(max(x1, x2), max(y1, y2))
                for column in range(c1, c2 + 1):
                    for row in range(r1, r2 + 1):
                        reasons.setdefault((column, row), set()).add("wire")

    with open(args.output, "w") as stream:
        for (column, row), kinds in sorted(reasons.items(), key=lambda item: (item[0][1], item[0][0])):
            stream.write("%d %d %s\n" % (column, row, ",".join(sorted(kinds))))
    for layer in sorted(layers):
        print("changed_windows: layer or via %s changed on %d nets" % (layer, len(layers[layer])))
    print("changed_windows: %d cells and %d nets changed, in %d windows, written to %s"
          % (len(cells), len(changed), len(reasons), args.output))


if __name__ == "__main__":
    main()
