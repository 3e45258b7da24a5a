#!/usr/bin/env python3
"""Core clock tree check: insertion, skew and the skew schedule"""

import argparse
import csv
import math
import re
import sys

INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
SCHEDULE_TOLERANCE_PS = 20.0
SCHEDULE_COLUMNS = ["sink", "offset_slow_ps", "offset_fast_ps", "path"]
ARRIVAL_COLUMNS = ["pin", "clock", "kind", "port", "arrival_ps"]
CLOCK = "clk_core"


class Results:
    def __init__(self, script="check_clock_tree"):
        self.script = script
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print("%s: %s %s: %s" % (self.script, "PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_arrivals(path):
    """Sink pin to (clock, kind, on a port path, arrival in ps), with the header comment"""
    arrivals = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise ValueError("%s has no header" % path)
    note = lines[0].lstrip("# ")
    if len(lines) < 2 or lines[1].split("\t") != ARRIVAL_COLUMNS:
        raise ValueError("%s: columns must be %s" % (path, " ".join(ARRIVAL_COLUMNS)))
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(ARRIVAL_COLUMNS) or fields[3] not in ("0", "1"):
            raise ValueError("%s line %d: unread line" % (path, number))
        arrivals[fields[0]] = (fields[1], fields[2], fields[3] == "1", float(fields[4]))
    if not arrivals:
        raise ValueError("%s has no sinks" % path)
    return arrivals, note


def read_schedule(path):
    """Rows of (sink pattern, slow offset, fast offset, path served)"""
    rows = []
    with open(path, newline="") as stream:
        lines = [line for line in stream if line.strip() and not line.lstrip().startswith("#")]
    reader = csv.DictReader(lines)
    missing = [name for name in SCHEDULE_COLUMNS if name not in (reader.fieldnames or [])]
    if missing:
        raise ValueError("%s has no column %s" % (path, ", ".join(missing)))
    for number, row in enumerate(reader, start=2):
        try:
            rows.append((row["sink"].strip(), float(row["offset_slow_ps"]), float(row["offset_fast_ps"]),
                         row["path"].strip()))
        except (TypeError, ValueError, AttributeError):
            raise ValueError("%s row %d: unread row" % (path, number))
    return rows


def matches(pattern, name):
    """Only * is special, since pin names hold brackets"""
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def scheduled_offsets(rows, sinks):
    """Sink to (slow, fast offset); a sink matched by two rows is an error"""
    offsets = {}
    unmatched = []
    for pattern, slow, fast, _ in rows:
        matched = [sink for sink in sinks if matches(pattern, sink)] if "*" in pattern else \
            [pattern] if pattern in sinks else []
        if not matched:
            unmatched.append(pattern)
        for sink in matched:
            if sink in offsets:
                raise ValueError("%s is matched by two rows of the schedule" % sink)
            offsets[sink] = (slow, fast)
    return offsets, unmatched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="arrivals at the slow corner, from clock_sinks.tcl")
    parser.add_argument("--fast", required=True, help="arrivals at the fast corner")
    parser.add_argument("--schedule", required=True, help="skew schedule (CSV)")
    args = parser.parse_args()

    results = Results()
    corners = {}
    try:
        for corner in ("slow", "fast"):
            path = getattr(args, corner)
            print("check_clock_tree: reading %s" % path)
            arrivals, note = read_arrivals(path)
            corners[corner] = {pin: (kind, arrival) for pin, (clock, kind, _, arrival) in arrivals.items()
                               if clock == CLOCK}
            print("check_clock_tree: %s corner, %d sinks, %s" % (corner, len(corners[corner]), note))
        if set(corners["slow"]) != set(corners["fast"]):
            raise ValueError("the two corners list different sinks")
        print("check_clock_tree: reading %s" % args.schedule)
        rows = read_schedule(args.schedule)
        offsets, unmatched = scheduled_offsets(rows, sorted(corners["slow"]))
    except (OSError, ValueError) as error:
        print("check_clock_tree: FAIL cannot run: %s" % error)
        print("0 passed, 1 failed")
        return 1
    print("check_clock_tree: schedule has %d rows for %d sinks" % (len(rows), len(offsets)))

    # Every sink must have an arrival
    missing = [pin for corner in corners.values() for pin, (_, arrival) in corner.items() if math.isnan(arrival)]
    results.check("clocked sinks", not missing,
                  "every sink has an arrival" if not missing else "%d sinks without an arrival, such as %s"
                  % (len(missing), missing[0]))
    if missing:
        print("%d passed, %d failed" % (results.passed, results.failed))
        return 1

    # Insertion to flops and macro clock pins
    for corner in ("slow", "fast"):
        arrivals = corners[corner]
        latest = max(arrivals, key=lambda pin: arrivals[pin][1])
        earliest = min(arrivals, key=lambda pin: arrivals[pin][1])
        macros = [arrival for kind, arrival in arrivals.values() if kind.startswith("macro")]
        detail = "%.1f ps at most (%s), %.1f ps at least, macros %.1f to %.1f ps" % (
            arrivals[latest][1], latest, arrivals[earliest][1], min(macros, default=math.nan),
            max(macros, default=math.nan))
        if corner == "slow":
            results.check("insertion", arrivals[latest][1] <= INSERTION_LIMIT_PS,
                          "slow corner %s, limit %.0f ps" % (detail, INSERTION_LIMIT_PS))
        else:
            print("check_clock_tree: fast corner insertion %s" % detail)

    # Skew of the sinks on the balanced tree
    for corner in ("slow", "fast"):
        balanced = {pin: arrival for pin, (_, arrival) in corners[corner].items() if pin not in offsets}
        latest = max(balanced, key=balanced.get)
        earliest = min(balanced, key=balanced.get)
        skew = balanced[latest] - balanced[earliest]
        results.check("skew %s" % corner, skew <= SKEW_LIMIT_PS,
                      "%.1f ps over %d sinks outside the schedule (%s %.1f ps, %s %.1f ps), limit %.0f ps"
                      % (skew, len(balanced), earliest, balanced[earliest], latest, balanced[latest], SKEW_LIMIT_PS))

    # Scheduled offsets: the mean register arrival less the sink's arrival, so an advance is positive
    results.check("schedule rows", not unmatched,
                  "every row matches a sink" if not unmatched else "%d rows match no sink, such as %s"
                  % (len(unmatched), unmatched[0]))
    for index, corner in enumerate(("slow", "fast")):
        arrivals = corners[corner]
        registers = [arrival for kind, arrival in arrivals.values() if kind == "flop"]
        mean = sum(registers) / len(registers)
        errors = {pin: (mean - arrivals[pin][1]) - offset[index] for pin, offset in offsets.items()}
        if not errors:
            results.check("schedule %s" % corner, False, "the schedule names no sink")
            continue
        worst = max(errors, key=lambda pin: abs(errors[pin]))
        over = [pin for pin, error in errors.items() if abs(error) > SCHEDULE_TOLERANCE_PS]
        results.check("schedule %s" % corner, not over,
                      "%d of %d scheduled sinks more than %.0f ps off, worst %s at %+.1f ps "
                      "(offset %+.1f ps, scheduled %+.1f ps, register mean %.1f ps)"
                      % (len(over), len(errors), SCHEDULE_TOLERANCE_PS, worst, errors[worst],
                         mean - arrivals[worst][1], offsets[worst][index], mean))

    print("%d passed, %d failed" % (results.passed, results.failed))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
