#!/usr/bin/env python3
"""Bad copies of the hand-off views, which the view checks must fail"""

import argparse
import os
import re
import sys

MOVED_PIN = "fbi_valid"
MOVE_UM = 0.960
CHANGED_PORT = "fbi_valid"
CHANGED_CHECK = "setup"
CHANGE_PS = 30.0


def move_pin(text):
    """Shift every rectangle of one pin along the west edge"""
    lines = text.split("\n")
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", MOVED_PIN]:
            inside = True
        elif words[:2] == ["END", MOVED_PIN]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            lines[index] = "        RECT %.3f %.3f %.3f %.3f ;" % (x0, y0 + MOVE_UM, x1, y1 + MOVE_UM)
            moved += 1
    if not moved:
        sys.exit("break_views: no pin %s in the abstract" % MOVED_PIN)
    print("break_views: %d rectangles of %s moved by %.3f um" % (moved, MOVED_PIN, MOVE_UM))
    return "\n".join(lines)


def cover_keepout(text, width, height):
    """Obstruct the keep-out on M3, as a whole-layer abstract does"""
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, flags=re.M)
    if not size or "\n  OBS\n" not in text:
        sys.exit("break_views: the abstract has no SIZE or OBS")
    x1, y1 = float(size.group(1)), float(size.group(2))
    box = "      LAYER M3 ;\n        RECT %.3f %.3f %.3f %.3f ;\n" % (x1 - width, y1 - height, x1, y1)
    print("break_views: keep-out obstructed on M3")
    return text.replace("\n  OBS\n", "\n  OBS\n" + box, 1)


def change_arc(text, port, check, change_ps):
    """Add to the setup or hold times of one input port"""
    start = text.find('pin("%s")' % port)
    arc = text.find("timing_type : %s_rising;" % check, start)
    end = text.find("timing()", arc)
    if start < 0 or arc < 0:
        sys.exit("break_views: no %s arc of %s in the timing view" % (check, port))
    end = len(text) if end < 0 else end

    def shifted(match):
        values = ",".join("%.2f" % (float(value) + change_ps) for value in match.group(1).split(","))
        return '"%s"' % values

    changed = re.sub(r'"([-0-9.,]+)"', shifted, text[arc:end])
    print("break_views: %s of %s changed by %+.0f ps" % (check, port, change_ps))
    return text[:arc] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["move-pin", "cover-keepout", "change-arc"])
    parser.add_argument("view", help="good view to copy")
    parser.add_argument("output", help="bad copy")
    parser.add_argument("--keepout", nargs=2, type=float, default=(30.0, 30.0), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--port", default=CHANGED_PORT, help="input port of change-arc")
    parser.add_argument("--check", choices=["setup", "hold"], default=CHANGED_CHECK, help="arc of change-arc")
    parser.add_argument("--change", type=float, default=CHANGE_PS, help="ps added by change-arc")
    args = parser.parse_args()

    with open(args.view) as stream:
        text = stream.read()
    if args.fault == "move-pin":
        text = move_pin(text)
    elif args.fault == "cover-keepout":
        text = cover_keepout(text, *args.keepout)
    else:
        text = change_arc(text, args.port, args.check, args.change)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as stream:
        stream.write(text)
    print("break_views: wrote %s" % args.output)


if __name__ == "__main__":
    main()
