#!/usr/bin/env python3
"""Cell budget and outline check of the final layout"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (SPARE_PREFIX, Def, check_outline, core_box, level_lefs, macro_masters,  # noqa: E402
                             read_lef_masters, read_level)

HOLD_AREA_LIMIT_PCT = 10.0
SLVT_LIMIT_PCT = 35.0
# The router's hold repair names its buffers hold<N>; delay cells (HB) serve hold alone
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^HB\d")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print("check_cells: %s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def standard_cells(design, masters, macros):
    """Logic cells of a layout: no macros, taps, fill or decap"""
    cells = []
    for name, (master, _) in design.components.items():
        if master in macros or PHYSICAL.match(master):
            continue
        if master not in masters:
            raise ValueError("%s (%s) has no LEF size" % (name, master))
        width, height = masters[master]["size"]
        cells.append((name, master, width * height))
    return cells


def check_budgets(results, design, masters, macros):
    cells = standard_cells(design, masters, macros)
    area = sum(cell[2] for cell in cells)
    hold = [cell for cell in cells if HOLD_NAME.match(cell[0]) or HOLD_MASTER.match(cell[1])]
    hold_area = sum(cell[2] for cell in hold)
    share = 100 * hold_area / area if area else 100.0
    results.check("hold buffers", bool(cells) and share < HOLD_AREA_LIMIT_PCT,
                  "%d hold buffers, %.1f of %.1f um2 of cell area (%.2f%%), limit %.0f%%"
                  % (len(hold), hold_area, area, share, HOLD_AREA_LIMIT_PCT))

    flavours = {}
    for _, master, _ in cells:
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        flavour = match.group(1) if match else "other"
        flavours[flavour] = flavours.get(flavour, 0) + 1
    slvt = 100 * flavours.get("SL", 0) / len(cells) if cells else 100.0
    results.check("SLVT cells", bool(cells) and slvt <= SLVT_LIMIT_PCT,
                  "%d of %d cells SLVT (%.1f%%), limit %.0f%%; LVT %d, RVT %d"
                  % (flavours.get("SL", 0), len(cells), slvt, SLVT_LIMIT_PCT, flavours.get("L", 0),
                     flavours.get("R", 0)))

    spares = [cell for cell in cells if cell[0].startswith(SPARE_PREFIX)]
    spare_area = sum(cell[2] for cell in spares)
    print("check_cells: %d placed cells with %.1f um2, %d spare cells with %.1f um2 (%.2f%% of cells, %.2f%% of area), "
          "%d cells with %.1f um2 without them" % (len(cells), area, len(spares), spare_area,
                                                  100 * len(spares) / len(cells) if cells else 0.0,
                                                  100 * spare_area / area if area else 0.0,
                                                  len(cells) - len(spares), area - spare_area))
    return area


def check_final_outline(results, design, settings, masters, macros, cell_area):
    planned = tuple(float(value) for value in settings["DIE_AREA"].split())
    same = design.die is not None and all(abs(a - b) < 0.001 for a, b in zip(design.die, planned))
    results.check("final outline", same, "die %s um, frozen outline %s um"
                  % (" ".join("%.3f" % value for value in design.die or ()), settings["DIE_AREA"]))

    core = core_box(design)
    macro_area = sum(masters[master]["size"][0] * masters[master]["size"][1]
                     for master, _ in design.components.values() if master in macros)
    taps = sum(masters[master]["size"][0] * masters[master]["size"][1]
               for master, _ in design.components.values() if master.startswith("TAPCELL") and master in masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print("check_cells: final utilization %.1f%% (cells %.0f, taps %.0f, macros %.0f of %.0f um2 of core)"
          % (100 * (cell_area + taps + macro_area) / core_area, cell_area, taps, macro_area, core_area))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", required=True, help="DEF of the final layout")
    parser.add_argument("--floorplan", required=True, help="DEF after the power grid, with scan flops swapped in")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--outline", default="flow/outline.mk")
    parser.add_argument("--level", help="level of the layout, by default the design of --config")
    args = parser.parse_args()

    settings, plan = read_level(args.config, args.outline, args.level)
    macros = macro_masters(plan)
    masters = read_lef_masters(level_lefs(plan))
    results = Results()

    try:
        print("check_cells: reading %s" % args.floorplan)
        floorplan = Def(args.floorplan)
        check_outline(results, floorplan, settings, masters)

        print("check_cells: reading %s" % args.final)
        final = Def(args.final)
        if not final.components:
            raise ValueError("%s has no components" % args.final)
        cell_area = check_budgets(results, final, masters, macros)
        check_final_outline(results, final, settings, masters, macros, cell_area)
    except (OSError, ValueError, KeyError) as error:
        results.check("readable inputs", False, "cannot run: %s" % error)

    print("%d passed, %d failed" % (results.passed, results.failed))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
