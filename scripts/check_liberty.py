#!/usr/bin/env python3
"""Block timing view against the timing of the routed layout"""

import argparse
import bisect
import re
import sys

# A view's figure may differ from the layout's by 8 ps and 1% of its size.
# The view's writer and OpenSTA read the same parasitics, and on the routed
# layout they differ by up to 6 ps on the setup of the stream enables, whose
# fan-out is the largest. A driver counted into every arc (25 ps) or another
# corner's clock-to-output is well outside it. Clock pin loads may differ by
# 0.05 fF and 2%.
TOLERANCE_PS = 8.0
TOLERANCE_SHARE = 0.01
TOLERANCE_CAP_FF = 0.05
TOLERANCE_CAP_SHARE = 0.02

REFERENCE_COLUMNS = ["group", "clock", "figure", "value", "port"]
FIGURES = ["setup_ps", "hold_ps", "clock_to_out_max_ps", "clock_to_out_min_ps", "pin_cap_ff"]


class Results:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print("check_liberty: %s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failed += 1


# Liberty reading

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty(path):
    """The library group, with its attributes and nested groups"""
    with open(path) as stream:
        tokens = tokens_of(stream.read())
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise ValueError("%s: %s where %s was expected" % (path, tokens[position], token))
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                words = []
                while tokens[position] != ";":
                    words.append(tokens[position])
                    position += 1
                position += 1
                group.attributes[name] = " ".join(words).strip('"')
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        position += 1
                    group.complex[name] = values
            else:
                raise ValueError("%s: unread token %s" % (path, tokens[position]))

    kind = tokens[position]
    position += 1
    library = Group(kind, arguments())
    expect("{")
    body(library)
    expect("}")
    if library.kind != "library":
        raise ValueError("%s is not a Liberty library" % path)
    return library


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


class Table:
    """A lookup table with its axes by variable name"""

    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.axes = []
        for axis in (1, 2, 3):
            variable = template.attributes.get("variable_%d" % axis) if template else None
            index = group.complex.get("index_%d" % axis) or (template.complex.get("index_%d" % axis) if template else None)
            if variable and index:
                self.axes.append((variable, numbers(index[0])))
        self.values = [numbers(row) for row in group.complex["values"]]

    def at(self, **point):
        """The value at the given axis variables, linear between the table's points and beyond them"""
        def weights(axis, value):
            if len(axis) == 1:
                return [(0, 1.0)]
            index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
            share = (value - axis[index]) / (axis[index + 1] - axis[index])
            return [(index, 1.0 - share), (index + 1, share)]

        if len(self.axes) == 0:
            return self.values[0][0]
        first = weights(self.axes[0][1], point[self.axes[0][0]])
        if len(self.axes) == 1:
            row = self.values[0] if len(self.values) == 1 else [values[0] for values in self.values]
            return sum(row[index] * weight for index, weight in first)
        second = weights(self.axes[1][1], point[self.axes[1][0]])
        return sum(self.values[i][j] * wi * wj for i, wi in first for j, wj in second)


def view_pins(library):
    """Every pin of the single cell, with direction, capacitance and timing groups"""
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError("the view has %d cells, not one" % len(cells))
    pins = {}
    scalars = [(group, None) for group in cells[0].children("pin")]
    members = [(pin, bus) for bus in cells[0].children("bus") for pin in bus.children("pin")]
    for group, bus in scalars + members:
        name = group.args[0]
        direction = group.attributes.get("direction") or (bus.attributes.get("direction") if bus else None)
        timing = []
        for arc in group.children("timing"):
            tables = {table.kind: Table(table, templates) for table in arc.groups}
            timing.append((arc.attributes.get("related_pin"), arc.attributes.get("timing_type"),
                           "sdf_cond" in arc.attributes, tables))
        pins[name] = {"direction": direction, "capacitance": float(group.attributes.get("capacitance", "nan")),
                      "clock": group.attributes.get("clock") == "true", "timing": timing}
    return pins


# The view's own figures, by the reference's groups

def group_ports(pins, group, clock):
    """The view's ports of a reference group: an interface prefix, or a clock's scan chains"""
    if group.startswith("scan_"):
        related = lambda arcs: any(arc[0] == clock for arc in arcs)
        return [name for name, pin in pins.items() if name.startswith("scan_") and related(pin["timing"])]
    return [name for name in pins if name.startswith(group + "_")]


def view_figure(pins, ports, clock, figure):
    """Worst value of a figure over the ports, and the port that has it"""
    found = []
    for name in ports:
        pin = pins[name]
        for related, kind, early, tables in pin["timing"]:
            if related != clock:
                continue
            if figure in ("setup_ps", "hold_ps") and kind == figure.replace("_ps", "_rising"):
                for table in ("rise_constraint", "fall_constraint"):
                    if table in tables:
                        found.append((tables[table].at(related_pin_transition=0, constrained_pin_transition=0), name))
            elif figure.startswith("clock_to_out") and kind == "rising_edge" and early == figure.endswith("min_ps"):
                for table in ("cell_rise", "cell_fall"):
                    if table in tables:
                        value = tables[table].at(input_net_transition=0, total_output_net_capacitance=pin["capacitance"])
                        found.append((value, name))
    if not found:
        return None
    return min(found) if figure == "clock_to_out_min_ps" else max(found)


def read_reference(path):
    rows = []
    with open(path) as table:
        lines = table.read().splitlines()
    if len(lines) < 3 or not lines[0].startswith("#") or lines[1].split("\t") != REFERENCE_COLUMNS:
        raise ValueError("%s: no header or columns %s" % (path, " ".join(REFERENCE_COLUMNS)))
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(REFERENCE_COLUMNS) or fields[2] not in FIGURES:
            raise ValueError("%s line %d: unread line" % (path, number))
        rows.append((fields[0], fields[1], fields[2], float(fields[3]), fields[4]))
    return lines[0].lstrip("# "), rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="timing view of one corner")
    parser.add_argument("--reference", required=True, help="port timing of the layout at that corner")
    args = parser.parse_args()

    results = Results()
    try:
        pins = view_pins(parse_liberty(args.lib))
        note, rows = read_reference(args.reference)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("check_liberty: FAIL read: %s" % error)
        sys.exit(1)
    print("check_liberty: %s against %s (%s)" % (args.lib, args.reference, note))
    print("check_liberty: a figure passes within %.1f ps and %.0f%% of its size" % (TOLERANCE_PS, 100 * TOLERANCE_SHARE))

    figures_checked = 0
    timed_inputs = set()
    for group, clock, figure, reference, port in rows:
        figures_checked += 1
        name = "%s %s %s" % (group, clock, figure)
        if figure == "pin_cap_ff":
            pin = pins.get(port)
            if pin is None or not pin["clock"]:
                results.check(name, False, "the view has no clock pin %s" % port)
                continue
            value = pin["capacitance"]
            allowed = TOLERANCE_CAP_FF + TOLERANCE_CAP_SHARE * reference
            results.check(name, abs(value - reference) <= allowed,
                          "view %.3f fF, layout %.3f fF, allowed %.3f" % (value, reference, allowed))
            continue
        ports = group_ports(pins, group, clock)
        if figure in ("setup_ps", "hold_ps"):
            # The layout's setup and hold come port by port
            name = "%s %s %s %s" % (group, clock, figure, port)
            if port not in ports:
                results.check(name, False, "the view has no port %s in group %s" % (port, group))
                continue
            ports = [port]
            timed_inputs.add((group, clock, figure, port))
        worst = view_figure(pins, ports, clock, figure)
        if worst is None:
            results.check(name, False, "the view has no such arc, the layout %.2f ps at %s" % (reference, port))
            continue
        value, view_port = worst
        allowed = TOLERANCE_PS + TOLERANCE_SHARE * abs(reference)
        results.check(name, abs(value - reference) <= allowed,
                      "view %.2f ps at %s, layout %.2f ps at %s, allowed %.2f" % (value, view_port, reference, port, allowed))

    # Every port that has a setup or hold arc in the view has that check in the layout
    groups = sorted(set((group, clock) for group, clock, _, _, _ in rows if not group.startswith("clk_")))
    for group, clock in groups:
        for port in group_ports(pins, group, clock):
            for figure in ("setup_ps", "hold_ps"):
                if (group, clock, figure, port) in timed_inputs:
                    continue
                if view_figure(pins, [port], clock, figure) is not None:
                    figures_checked += 1
                    results.check("%s %s %s %s" % (group, clock, figure, port), False,
                                  "the view has a %s arc that the layout does not time" % figure.replace("_ps", ""))

    print("check_liberty: %s, %d of %d figures failed" % ("FAIL" if results.failed else "PASS", results.failed, figures_checked))
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
