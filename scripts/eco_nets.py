#!/usr/bin/env python3
"""Nets of the spare cells that a metal-only change uses: pins, span and routed wire"""

import argparse
import re
import sys

SPARE = re.compile(r"^spare_\w+$")
CLOCK_AND_SCAN = ("CLK", "SE", "SI")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    """Placements and the signal nets with their pins and wire segments"""
    units = 1000
    places = {}
    nets = {}
    section = None
    current = None
    statement = ""
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            body, statement = statement.strip(), ""
            if section == "components":
                match = re.match(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", body)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units,
                                                               int(match.group(3)) / units)
            else:
                match = re.match(r"-\s+(\S+)", body)
                current = match.group(1).replace("\\", "")
                pins = [(inst.replace("\\", ""), pin) for inst, pin in
                        re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])]
                wires = []
                for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHAPE \w+)|\bNEW\b", body)[1:]:
                    tokens = part.split()
                    if not tokens:
                        continue
                    layer = tokens[0]
                    points = POINT.findall(part)
                    length = 0.0
                    last = None
                    for x, y in points:
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        if last is not None:
                            length += abs(x - last[0]) + abs(y - last[1])
                        last = (x, y)
                    wires.append((layer, length / units))
                nets[current] = {"pins": pins, "wires": wires}
    return places, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the changed layout")
    parser.add_argument("--prefix", help="prefix of nets that the change created, listed beside those on a used spare pin")
    args = parser.parse_args()

    places, nets = read_def(args.layout)
    if not nets:
        sys.exit("eco_nets: no nets read from %s" % args.layout)
    chosen = sorted(name for name, net in nets.items()
                    if (args.prefix and name.startswith(args.prefix))
                    or any(SPARE.match(inst) and not inst.endswith(("tielo", "tiehi")) and pin not in CLOCK_AND_SCAN
                           for inst, pin in net["pins"]))
    chosen = [name for name in chosen if not name.startswith("spare_")]
    if not chosen:
        sys.exit("eco_nets: no net of the change in %s" % args.layout)
    print("net\tpins\tspan_um\twire_um\tlayers")
    total = 0.0
    for name in chosen:
        net = nets[name]
        points = [places[inst] for inst, _ in net["pins"] if inst in places]
        span = (max(x for x, _ in points) - min(x for x, _ in points)
                + max(y for _, y in points) - min(y for _, y in points)) if points else 0.0
        wire = sum(length for _, length in net["wires"])
        total += wire
        layers = sorted({layer for layer, length in net["wires"] if length > 0})
        print("%s\t%d\t%.1f\t%.1f\t%s" % (name, len(net["pins"]), span, wire, " ".join(layers)))
    print("eco_nets: %d nets, %.1f um of wire" % (len(chosen), total), file=sys.stderr)


if __name__ == "__main__":
    main()
