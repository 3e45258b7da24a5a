#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import glob
import os
import re
import sys
import tomllib

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
WEST_PREFIXES = ("fbi_", "fbo_", "fbr_")
SOUTH_PREFIXES = ("apb_", "act_", "scan_", "rst_")
SOUTH_CLOCKS = ("clk_core", "clk_apb", "clk_act")
REGFILE = "fakeregfile_128x64"
STORES = 4
REGFILES = 4
# Line stores of each level: macro, macros a store and channel width in um.
# The derivative's outline file sets no utilization, so its plan gives it.
LEVELS = {
    "sfg": {"ram": "fakeram_256x128", "store_macros": 4, "channel": 12.0, "utilization": None,
            "limits": "signoff/sfg.limits.toml"},
    "sfg_w256": {"ram": "fakeram7_256x256", "store_macros": 2, "channel": 24.0, "utilization": 52.0,
                 "limits": "signoff/sfg_w256.limits.toml"},
}
# side of a macro that holds its pins, by DEF orientation, for pins on the west edge in N
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
# read data sits at the bottom in N, so orientations flipped in y put it at the top
READ_DATA_AT_TOP = {"N": False, "FN": False, "FS": True, "S": True}
ROW_HEIGHT = 0.27
REPEATER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
SPARE_PREFIX = "spare_"


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print("check_floorplan: %s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_make_settings(path, settings=None):
    settings = {"FLOW_SCRIPTS": os.path.dirname(os.path.abspath(path))} if settings is None else settings

    def expand(text):
        return re.sub(r"\$\((\w+)\)", lambda match: settings.get(match.group(1), ""), text)

    with open(path) as config:
        lines = config.read().replace("\\\n", " ").splitlines()
        for line in lines:
            line = line.split("#", 1)[0].strip()
            include = re.match(r"^-?include\s+(\S+)$", line)
            if include:
                read_make_settings(expand(include.group(1)), settings)
                continue
            match = re.match(r"^(?:override\s+)?(?:export\s+)?(\w+)\s*([:?]?)=\s*(.*)$", line)
            # Values built by make functions are left to make
            if match and re.search(r"\$\(\w+\s", match.group(3)):
                continue
            if match and not (match.group(2) == "?" and match.group(1) in settings):
                settings[match.group(1)] = expand(match.group(3).strip())
    return settings


def level_plan(name):
    if name not in LEVELS:
        raise ValueError("no level %s, only %s" % (name, " ".join(sorted(LEVELS))))
    return dict(LEVELS[name], name=name)


def read_level(config, outline=None, level=None):
    """Settings of a flow configuration and the plan of its level, by default the configuration's design"""
    settings = {"FLOW_SCRIPTS": os.path.dirname(os.path.abspath(config))}
    if outline:
        settings["SFG_OUTLINE"] = outline
    settings = read_make_settings(config, settings)
    plan = level_plan(level or settings.get("DESIGN_NAME", "sfg"))
    if "CORE_UTILIZATION_TARGET" not in settings and plan["utilization"] is not None:
        settings["CORE_UTILIZATION_TARGET"] = "%.2f" % plan["utilization"]
    return settings, plan


def macro_masters(plan):
    return (plan["ram"], REGFILE)


def level_lefs(plan):
    """Cell LEFs of the kit and the level's macro LEFs"""
    lefs = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    return lefs + [os.path.join(PLATFORM, "lef", name + ".lef") for name in macro_masters(plan)]


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": None, "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


class Def:
    """The parts of a DEF that the checks need"""

    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.pin_net = {}
        with open(path) as stream:
            text = stream.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if units:
            self.units = int(units.group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if die:
            self.die = tuple(self.um(value) for value in die.groups())
        for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)",
                               text, re.M):
            x, y, count, _, step = (int(value) for value in row.groups())
            self.rows.append((self.um(x), self.um(y), self.um(x + count * step)))
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
            if match:
                location = None
                if place:
                    location = (self.um(place.group(2)), self.um(place.group(3)), place.group(4))
                self.components[match.group(1)] = (match.group(2), location)
        for statement in self.section(text, "PINS"):
            name = re.match(r"-\s+(\S+)", statement).group(1)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            self.pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "location": (self.um(place.group(1)), self.um(place.group(2))) if place else None,
                "direction": direction.group(1) if direction else None,
            }
        for statement in self.section(text, "BLOCKAGES"):
            kind = "placement" if "PLACEMENT" in statement else re.search(r"LAYER\s+(\S+)", statement).group(1)
            for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                self.blockages.append((kind, tuple(self.um(value) for value in rect.groups())))
        for statement in self.section(text, "NETS"):
            name = re.match(r"-\s+(\S+)", statement).group(1)
            body = statement.split("+", 1)[0]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
            self.nets[name] = connections
            for connection in connections:
                self.pin_net[connection] = name

    def um(self, value):
        return int(value) / self.units

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            return []
        statements = []
        for statement in match.group(1).split(";"):
            statement = " ".join(statement.split())
            if statement.startswith("-"):
                statements.append(statement)
        return statements


def box_of(component, masters):
    master, location = component
    width, height = masters[master]["size"]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return tuple(round(value, 6) for value in (x, y, x + width, y + height))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def keepout_box(design, settings):
    width, height = (float(value) for value in settings["SFG_KEEPOUT"].split())
    return (design.die[2] - width, design.die[3] - height, design.die[2], design.die[3])


def core_box(design):
    """The core is the box round the rows, which are cut only at macros and the keep-out"""
    if not design.rows:
        return design.die
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[1] for row in design.rows) + ROW_HEIGHT)


def check_outline(results, design, settings, masters):
    core = core_box(design)
    width = core[2] - core[0]
    height = core[3] - core[1]
    results.check("aspect", abs(width / height - 1.3) <= 0.05,
                  "core %.2f x %.2f um, %.3f wide to tall (1.3 planned)" % (width, height, width / height))

    area = 0.0
    for component in design.components.values():
        master = component[0]
        if master not in masters:
            continue
        if re.match(r"^(FILLER|DECAP)", master):
            continue
        size = masters[master]["size"]
        area += size[0] * size[1]
    target = float(settings["CORE_UTILIZATION_TARGET"])
    utilization = 100 * area / (width * height)
    results.check("utilization", abs(utilization - target) <= 3.0,
                  "%.1f%% of the core at the floorplan (cells, taps, macros), %.0f%% planned"
                  % (utilization, target))

    die = design.die
    inside = core[0] > die[0] and core[1] > die[1] and core[2] < die[2] and core[3] < die[3]
    results.check("rows", bool(design.rows) and inside,
                  "%d rows, core (%.2f %.2f) to (%.2f %.2f) inside the die" % ((len(design.rows),) + core))


def check_keepout(results, design, settings, masters):
    keepout = keepout_box(design, settings)
    inside = [name for name, component in design.components.items()
              if component[1] and component[0] in masters and overlaps(box_of(component, masters), keepout)]
    results.check("keep-out cells", not inside,
                  "%d cells in the %s um keep-out%s" % (len(inside), settings["SFG_KEEPOUT"].replace(" ", " x "),
                                                        (", such as " + inside[0]) if inside else ""))

    def covered(kind):
        return any(box[0] <= keepout[0] + 1e-6 and box[1] <= keepout[1] + 1e-6 and
                   box[2] >= keepout[2] - 1e-6 and box[3] >= keepout[3] - 1e-6
                   for blocked, box in design.blockages if blocked == kind)

    missing = [kind for kind in ["placement", "M1", "M2", "M3", "M4", "M5"] if not covered(kind)]
    results.check("keep-out blockages", not missing,
                  "placement and M1 to M5 routing blocked" if not missing else "missing: " + " ".join(missing))

    rows_in = [row for row in design.rows if overlaps((row[0], row[1], row[2], row[1] + 0.27), keepout)]
    results.check("keep-out rows", not rows_in, "%d rows reach into the keep-out" % len(rows_in))


def pin_side(design, location):
    x, y = location
    die = design.die
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def south_channels(design, masters, ram):
    rams = [box_of(component, masters) for component in design.components.values()
            if component[0] == ram and component[1]]
    if not rams:
        return []
    lowest = min(box[1] for box in rams)
    south = sorted(box for box in rams if box[1] < lowest + 1.0)
    return [(left[2], right[0]) for left, right in zip(south, south[1:]) if right[0] - left[2] > 1.0]


def check_pins(results, design, settings, masters, plan):
    keepout = keepout_box(design, settings)
    wrong = []
    unplaced = []
    layers = set()
    supply_layers = set()
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            supply_layers.add(pin["layer"])
            continue
        if pin["location"] is None:
            unplaced.append(name)
            continue
        layers.add(pin["layer"])
        side = pin_side(design, pin["location"])
        if name.startswith(WEST_PREFIXES):
            expected = "west"
        elif name.startswith("mir_") or name == "clk_mir":
            expected = "east"
            if pin["location"][1] >= keepout[1]:
                wrong.append(name + " beside the keep-out")
        elif name.startswith(SOUTH_PREFIXES) or name in SOUTH_CLOCKS:
            expected = "south"
        else:
            wrong.append(name + " has no planned side")
            continue
        if side != expected:
            wrong.append("%s on the %s edge, %s planned" % (name, side, expected))
    results.check("pins placed", not unplaced and bool(design.pins),
                  "%d pins, %d unplaced" % (len(design.pins), len(unplaced)))
    results.check("pin sides", not wrong,
                  "streams west, mirror east below the keep-out, the rest south" if not wrong
                  else "%d wrong, such as %s" % (len(wrong), wrong[0]))
    allowed = set(LAYERS[LAYERS.index("M1"):LAYERS.index("M7") + 1])
    results.check("pin layers", layers <= allowed, "signal pins on " + " ".join(sorted(layers)))
    results.check("supply pins", supply_layers == {"M9"},
                  "supply pins on " + (" ".join(sorted(supply_layers)) or "no layer"))

    clock = design.pins.get("clk_core", {}).get("location")
    channels = south_channels(design, masters, plan["ram"])
    in_channel = clock is not None and any(x0 < clock[0] < x1 for x0, x1 in channels)
    middle = (design.die[0] + design.die[2]) / 2
    near_middle = clock is not None and abs(clock[0] - middle) <= 0.05 * (design.die[2] - design.die[0])
    results.check("clk_core pin", in_channel and near_middle,
                  "x %s, middle %.1f, %d south-row channels" % ("%.2f" % clock[0] if clock else "none", middle,
                                                                len(channels)))


def check_macros(results, design, settings, masters, plan):
    core = core_box(design)
    keepout = keepout_box(design, settings)
    channel = float(settings.get("SFG_RAM_CHANNEL", plan["channel"]))
    ram_master = plan["ram"]
    words = plan["store_macros"]
    planned = {(store, word) for store in range(STORES) for word in range(words)}
    rams = {}
    regfiles = {}
    boxes = []
    for name, component in design.components.items():
        master, location = component
        if master not in (ram_master, REGFILE):
            continue
        if location is None:
            results.check("macro placed", False, name + " is not placed")
            continue
        boxes.append((name, box_of(component, masters)))
        ram = re.match(r"^u_ls(\d)[./]u_ram(\d)[./]u_macro$", name)
        regfile = re.match(r"^u_readout[./]u_pp(\d)[./]u_macro$", name)
        if master == ram_master and ram:
            rams[(int(ram.group(1)), int(ram.group(2)))] = (box_of(component, masters), location[2])
        elif master == REGFILE and regfile:
            regfiles[int(regfile.group(1))] = (box_of(component, masters), location[2])
        else:
            results.check("macro names", False, "%s (%s) has no place in the plan" % (name, master))
    complete = set(rams) == planned and set(regfiles) == set(range(REGFILES))
    results.check("macro count", complete,
                  "%d line-store and %d ping-pong macros" % (len(rams), len(regfiles)))

    clashes = [(first[0], second[0]) for index, first in enumerate(boxes) for second in boxes[index + 1:]
               if overlaps(first[1], second[1])]
    outside = [name for name, box in boxes
               if box[0] < core[0] - 0.05 or box[1] < core[1] - 0.05 or box[2] > core[2] + 0.05 or box[3] > core[3] + 0.05]
    off_grid = [name for name, box in boxes if any(abs(value * 1000 - round(value * 1000)) > 1e-6 for value in box[:2])]
    results.check("macro legality", not clashes and not outside and not off_grid,
                  "%d overlaps, %d outside the core, %d off the 1 nm grid" % (len(clashes), len(outside), len(off_grid)))
    if not complete:
        return

    # Rows: line stores 0 and 1 north, 3 under 0 and 2 under 1 south, each flush with its core edge
    north = [rams[(store, word)] for store in (0, 1) for word in range(words)]
    south = [rams[(store, word)] for store in (3, 2) for word in range(words)]
    flush = all(abs(box[3] - core[3]) < 0.3 for box, _ in north) and all(abs(box[1] - core[1]) < 0.3 for box, _ in south)
    results.check("macro rows", flush, "north row on the north core edge, south row on the south core edge")
    order_north = all(first[0][0] < second[0][0] for first, second in zip(north, north[1:]))
    order_south = all(first[0][0] < second[0][0] for first, second in zip(south, south[1:]))
    under = all(abs(top[0][0] - bottom[0][0]) < 0.5 for top, bottom in zip(north, south))
    results.check("macro order", order_north and order_south and under,
                  "line stores 0 and 1 west to east in the north row, 3 under 0 and 2 under 1")

    # Pairs face a channel with their pin edges; read data faces the band
    facing = []
    for row in (north, south):
        for pair in range(len(row) // 2):
            left, right = row[2 * pair], row[2 * pair + 1]
            gap = right[0][0] - left[0][2]
            if PIN_SIDE[left[1]] != "east" or PIN_SIDE[right[1]] != "west" or abs(gap - channel) > 1.0:
                facing.append("%s %s, gap %.2f" % (left[1], right[1], gap))
    results.check("macro pairs", not facing,
                  "%d macros in facing pairs with %.0f um channels" % (len(planned), channel) if not facing
                  else "%d pairs wrong, such as %s" % (len(facing), facing[0]))

    # A level with a set gap between its pairs holds it in both rows
    if "SFG_PAIR_GAP" in settings:
        pair_gap = float(settings["SFG_PAIR_GAP"])
        gaps = [row[2 * pair][0][0] - row[2 * pair - 1][0][2]
                for row in (north, south) for pair in range(1, len(row) // 2)]
        results.check("macro pair gaps", bool(gaps) and all(abs(gap - pair_gap) <= 1.0 for gap in gaps),
                      "gaps between the pairs %s um, %.0f um planned"
                      % (" ".join("%.2f" % gap for gap in gaps) or "none", pair_gap))
    band_side = all(not READ_DATA_AT_TOP[orient] for _, orient in north) and \
        all(READ_DATA_AT_TOP[orient] for _, orient in south)
    results.check("macro read data", band_side, "read-data pins of both rows face the band")
    clear = max(box[2] for box, _ in north) <= keepout[0] + 1e-6
    results.check("macro keep-out", clear, "north row ends at x %.2f, keep-out starts at %.2f"
                  % (max(box[2] for box, _ in north), keepout[0]))

    east = all(PIN_SIDE[orient] == "east" for _, orient in regfiles.values())
    zone = all(box[0] >= max(b[2] for b, _ in north + south) - 1e-6 and box[3] <= keepout[1] + 1e-6
               for box, _ in regfiles.values())
    results.check("ping-pong macros", east and zone, "four macros east of the rows, below the keep-out, pins east")


class Netlist:
    """Connectivity of the placed DEF, with pin directions from the LEFs"""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters

    def master(self, instance):
        return self.design.components[instance][0]

    def net(self, instance, pin):
        return self.design.pin_net.get((instance, pin))

    def is_output(self, instance, pin):
        if instance == "PIN":
            return self.design.pins.get(pin, {}).get("direction") == "INPUT"
        return self.masters.get(self.master(instance), {}).get("pins", {}).get(pin) == "OUTPUT"

    def driver(self, net):
        for instance, pin in self.design.nets.get(net, []):
            if self.is_output(instance, pin):
                return instance, pin
        return None

    def clock_port(self, net):
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return pin
            master = self.master(instance)
            if master.startswith("ICG"):
                net = self.net(instance, "CLK")
            elif REPEATER.match(master):
                net = self.net(instance, "A")
            else:
                return None
        return None

    def source_flop(self, net):
        for _ in range(64):
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return None
            instance = driver[0]
            master = self.master(instance)
            if re.match(r"^(DFF|SDF)", master):
                return instance
            if not REPEATER.match(master):
                return None
            net = self.net(instance, "A")
        return None

    def scan_loads(self, net):
        """SI pins and scan_out ports reached from a net through repeaters"""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in self.design.nets.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((instance, pin))
                elif pin == "A" and REPEATER.match(self.master(instance)):
                    pending.append(self.net(instance, "Y"))
        return found


def read_sync_instances(path):
    """Name patterns of the synchronizer instances, by module"""
    patterns = {}
    if not path or not os.path.exists(path):
        return patterns
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if len(words) == 2:
                text = re.escape(words[1]).replace(re.escape("[*]"), r"\[\d+\]")
                patterns.setdefault(words[0], []).append(re.compile("^" + text + r"[./]"))
    return patterns


def matching(name, patterns):
    for pattern in patterns:
        if pattern.match(name):
            return pattern
    return None


def check_scan(results, design, settings, masters, sync):
    netlist = Netlist(design, masters)
    reset_sync = sync.get("reset_sync", [])
    data_sync = sync.get("sync_2ff", [])
    plan = settings["SFG_SCAN_CHAINS"].split()
    chain_clocks = []
    for clock, count in zip(plan[0::2], plan[1::2]):
        chain_clocks += [clock] * int(count)

    # spare flops stay off the chains and the scan enable, and check_spares holds them
    scan_flops = {name for name, component in design.components.items()
                  if component[0].startswith("SDF") and not name.startswith(SPARE_PREFIX)}
    plain_flops = [name for name, component in design.components.items()
                   if re.match(r"^DFF", component[0]) and not re.match(r"^DFFASR", component[0])]
    kept = [name for name in plain_flops if matching(name, reset_sync)]
    scanned_resets = [name for name in scan_flops if matching(name, reset_sync)]
    unscanned = len(plain_flops) - len(kept)
    results.check("scan flops", bool(scan_flops) and not unscanned and not scanned_resets,
                  "%d scan flops, %d reset synchronizer flops kept out, %d other plain flops, "
                  "%d reset synchronizer flops scanned" % (len(scan_flops), len(kept), unscanned, len(scanned_resets)))

    stitched = set()
    problems = []
    lengths = []
    for index, clock in enumerate(chain_clocks):
        net = design.pin_net.get(("PIN", "scan_in[%d]" % index))
        chain = []
        while True:
            loads = netlist.scan_loads(net)
            if len(loads) != 1:
                problems.append("chain %d breaks after %d flops (%d scan loads)" % (index, len(chain), len(loads)))
                break
            instance, pin = loads[0]
            if instance == "PIN":
                if pin != "scan_out[%d]" % index:
                    problems.append("chain %d ends on %s" % (index, pin))
                break
            if instance in stitched or instance in chain:
                problems.append("chain %d visits %s twice" % (index, instance))
                break
            chain.append(instance)
            net = netlist.net(instance, "QN")
        lengths.append(len(chain))
        stitched.update(chain)
        clocks = {netlist.clock_port(netlist.net(instance, "CLK")) for instance in chain}
        if clocks != {clock}:
            problems.append("chain %d on %s, planned %s" % (index, " ".join(sorted(map(str, clocks))), clock))
        if chain:
            last = chain[-1]
            source = netlist.source_flop(netlist.net(last, "D"))
            instance = matching(last, data_sync)
            crossing = source and netlist.clock_port(netlist.net(source, "CLK")) != clock
            if crossing or (instance and not (source and instance.match(source))):
                problems.append("chain %d ends on the synchronizer first stage %s" % (index, last))
    extra = [name for name in design.pins if name.startswith("scan_in[")
             and int(re.search(r"\[(\d+)\]", name).group(1)) >= len(chain_clocks)]
    results.check("scan chains", not problems and not extra,
                  "%d chains by clock (%s), %d to %d flops" % (len(chain_clocks), " ".join(plan),
                                                              min(lengths), max(lengths))
                  if not problems else "%d problems, such as %s" % (len(problems), problems[0]))
    missing = scan_flops - stitched
    results.check("scan coverage", not missing,
                  "every scan flop on a chain" if not missing else "%d scan flops on no chain" % len(missing))

    # Every scan enable pin reaches the scan_en port through a buffer tree
    enables = [(name, "SE") for name, component in design.components.items()
               if component[0].startswith(("SDF", "ICG")) and not name.startswith(SPARE_PREFIX)]
    off_tree = [name for name, pin in enables if netlist.clock_port(netlist.net(name, pin)) != "scan_en"]
    tree_nets = {netlist.net(name, pin) for name, pin in enables}
    fanout = max((len(design.nets.get(net, [])) - 1 for net in tree_nets if net), default=0)
    results.check("scan enable", bool(enables) and not off_tree and fanout <= 100,
                  "%d enables on scan_en, largest fanout of a tree net %d" % (len(enables) - len(off_tree), fanout))


def check_spares(results, design, settings, masters):
    """Spare groups: count by unit, kinds, tied inputs, open outputs, places and reach"""
    netlist = Netlist(design, masters)
    planned_groups = settings.get("SFG_SPARE_GROUPS", "").split()
    planned_kinds = settings.get("SFG_SPARE_KINDS", "").split()
    if not planned_groups or not planned_kinds:
        results.check("spare plan", False, "SFG_SPARE_GROUPS or SFG_SPARE_KINDS is not set")
        return
    kinds = {"tielo": settings["SFG_SPARE_TIE_LOW"], "tiehi": settings["SFG_SPARE_TIE_HIGH"],
             "flop": settings["SFG_SPARE_FLOP"]}
    for kind, master, count in zip(planned_kinds[0::3], planned_kinds[1::3], planned_kinds[2::3]):
        for copy in range(int(count)):
            kinds["%s_%d" % (kind, copy)] = master

    # group names as the flow gives them: spare_<unit>_<index>_<kind>
    found = {name: component for name, component in design.components.items() if name.startswith(SPARE_PREFIX)}
    counts = {(unit[2:] if unit.startswith("u_") else unit): int(count)
              for unit, count in zip(planned_groups[0::2], planned_groups[1::2])}

    # Where groups cover the registers by reach, the flow moves groups between
    # units, so the plan holds the units and the total but not each unit's count
    if "SFG_SPARE_REACH" in settings:
        total = sum(counts.values())
        counts = {unit: 0 for unit in counts}
        for name in found:
            group = re.match(r"^%s([a-z0-9]+)_(\d+)_tielo$" % SPARE_PREFIX, name)
            if group and group.group(1) in counts:
                counts[group.group(1)] = max(counts[group.group(1)], int(group.group(2)) + 1)
        results.check("spare total", sum(counts.values()) == total,
                      "%d groups over %d units, %d planned" % (sum(counts.values()), len(counts), total))
    expected = {}
    for short, count in counts.items():
        for index in range(count):
            for kind, master in kinds.items():
                expected["%s%s_%d_%s" % (SPARE_PREFIX, short, index, kind)] = master
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    wrong = sorted(name for name in set(expected) & set(found) if found[name][0] != expected[name])
    groups = len({name.rsplit("_", 1)[0] for name in expected if name.endswith("_tielo")})
    results.check("spare groups", not missing and not extra and not wrong,
                  "%d groups of %d cells" % (groups, len(kinds)) if not (missing or extra or wrong) else
                  "%d missing, %d not planned, %d of another cell, such as %s"
                  % (len(missing), len(extra), len(wrong), (missing + extra + wrong)[0]))

    untied = []
    driven = []
    for name, (master, _) in sorted(found.items()):
        group = re.match(r"^(%s[a-z0-9]+_\d+)_" % SPARE_PREFIX, name)
        low_net = netlist.net(group.group(1) + "_tielo", "L") if group else None
        for pin, direction in masters.get(master, {}).get("pins", {}).items():
            net = netlist.net(name, pin)
            if direction == "OUTPUT":
                if name.endswith("_tielo"):
                    continue
                if net is not None:
                    driven.append("%s/%s" % (name, pin))
            elif direction == "INPUT":
                if name.endswith("_flop") and pin == "CLK":
                    if net is None or netlist.clock_port(net) not in SOUTH_CLOCKS + ("clk_mir",):
                        untied.append("%s/%s" % (name, pin))
                elif net is None or net != low_net:
                    untied.append("%s/%s" % (name, pin))
    results.check("spare ties", not untied,
                  "every input on its group's tie-low cell, flop clocks on a clock port" if not untied else
                  "%d inputs not on their group's tie-low cell or a clock, such as %s" % (len(untied), untied[0]))
    results.check("spare outputs", not driven,
                  "every output open" if not driven else "%d outputs in use, such as %s" % (len(driven), driven[0]))

    # the keep-out and the macro channels carry placement blockages
    keepout = keepout_box(design, settings)
    blocked = [keepout] + [box for kind, box in design.blockages if kind == "placement"]
    unplaced = [name for name, component in found.items() if not component[1]]
    inside = [name for name, component in found.items()
              if component[1] and component[0] in masters
              and any(overlaps(box_of(component, masters), box) for box in blocked)]
    results.check("spare places", not unplaced and not inside,
                  "every spare placed, none in the keep-out or a macro channel" if not (unplaced or inside) else
                  "%d unplaced and %d in the keep-out or a macro channel, such as %s"
                  % (len(unplaced), len(inside), (unplaced + inside)[0]))

    if "SFG_SPARE_REACH" in settings:
        check_spare_reach(results, design, masters, netlist, float(settings["SFG_SPARE_REACH"]))


def check_spare_reach(results, design, masters, netlist, reach):
    """Every register within reach of a spare flop on its own clock, centre to centre"""
    def centre(component):
        box = box_of(component, masters)
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    flops = {}
    for name, component in design.components.items():
        if name.startswith(SPARE_PREFIX) and name.endswith("_flop") and component[1]:
            clock = netlist.clock_port(netlist.net(name, "CLK"))
            flops.setdefault(clock, []).append(centre(component))
    worst = {}
    for name, component in design.components.items():
        if name.startswith(SPARE_PREFIX) or not re.match(r"^(SDF|DFF)", component[0]) or not component[1]:
            continue
        clock = netlist.clock_port(netlist.net(name, "CLK"))
        if clock is None:
            continue
        x, y = centre(component)
        nearest = min((((x - fx) ** 2 + (y - fy) ** 2) ** 0.5 for fx, fy in flops.get(clock, [])),
                      default=float("inf"))
        if nearest > worst.get(clock, (-1.0, None))[0]:
            worst[clock] = (nearest, name)
    far = {clock: entry for clock, entry in worst.items() if entry[0] > reach}
    results.check("spare reach", bool(worst) and not far,
                  "farthest register from a spare flop of its clock: %s, reach %.0f um"
                  % (", ".join("%s %.1f um" % (clock, worst[clock][0]) for clock in sorted(worst)) or "none", reach)
                  if not far else "%d clocks beyond the reach of %.0f um, such as %s at %.1f um from a %s spare flop"
                  % (len(far), reach, far[min(far)][1], far[min(far)][0], min(far)))


def check_settings(results, settings, limits_path):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    top = None
    if limits_path and os.path.exists(limits_path):
        with open(limits_path, "rb") as limits:
            top = tomllib.load(limits).get("routing", {}).get("top_layer")
    ok = low in LAYERS and high in LAYERS and LAYERS.index(low) >= 0 and high == "M7" and (top in (None, high))
    results.check("routing layers", ok, "signals on %s to %s, limit %s" % (low, high, top))
    chains = settings.get("SFG_SCAN_CHAINS", "").split()
    planned = ["clk_core", "13", "clk_mir", "1", "clk_apb", "1", "clk_act", "1"]
    results.check("scan plan", chains == planned, "chains " + " ".join(chains))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--floorplan", required=True, help="DEF after the power grid")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--outline", help="outline settings, if not flow/outline.mk")
    parser.add_argument("--sync", default="build/flow/sync_instances.txt",
                        help="synchronizer instances, from flow/sync_instances.py")
    parser.add_argument("--level", help="level of the layout, by default the design of --config")
    parser.add_argument("--limits", help="limits of the level, by default its own")
    args = parser.parse_args()

    settings, plan = read_level(args.config, args.outline, args.level)
    masters = read_lef_masters(level_lefs(plan))
    results = Results()

    print("check_floorplan: reading %s" % args.floorplan)
    floorplan = Def(args.floorplan)
    check_settings(results, settings, args.limits or plan["limits"])
    check_outline(results, floorplan, settings, masters)

    print("check_floorplan: reading %s" % args.placed)
    placed = Def(args.placed)
    check_keepout(results, placed, settings, masters)
    check_pins(results, placed, settings, masters, plan)
    check_macros(results, placed, settings, masters, plan)
    check_scan(results, placed, settings, masters, read_sync_instances(args.sync))
    check_spares(results, placed, settings, masters)

    print("%d passed, %d failed" % (results.passed, results.failed))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
