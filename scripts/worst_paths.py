#!/usr/bin/env python3
"""Worst paths by class, beside the sign-off's own reports"""

import argparse
import hashlib
import json
import os
import re
import sys

CLOCKS = ["clk_core", "clk_mir", "clk_apb", "clk_act"]
COLUMNS = ["check", "group", "clock", "launch_clock", "slack_ps", "start", "end", "start_pin", "end_pin"]

# Sessions of worst_paths.tcl and the checks that each one times
SESSIONS = [("func", "slow", ("setup", "hold")), ("func", "fast", ("hold",)),
            ("shift", "slow", ("setup", "hold")), ("shift", "fast", ("hold",))]
CORNER_TAGS = {"slow": "SS", "fast": "FF"}

# Columns of the record's tables, setup first
ANALYSES = [("setup", "func", "SS"), ("setup", "shift", "SS"), ("hold", "func", "FF"),
            ("hold", "func", "SS"), ("hold", "shift", "FF"), ("hold", "shift", "SS")]

CLASSES = ["filter stages", "line-store read into the window", "macro inputs", "NCO and loop",
           "stream and mirror port registers", "crossings", "other"]

# Places of the other paths, by the name of their end
OTHER_PLACES = [
    (r"^u_window\.", "window shift registers"),
    (r"^u_lsw\.", "line-store writer"),
    (r"^u_ls\d\.", "line-store controls"),
    (r"^u_packer\.", "packer"),
    (r"^u_readout\.u_fetch\.", "readout fetch side"),
    (r"^u_readout\.u_mirror\.", "readout mirror side"),
    (r"^u_readout\.", "readout"),
    (r"^u_apb\.", "APB registers"),
    (r"^u_rst_", "reset synchronizers"),
    (r"^u_filter\.", "filter"),
    (r"^u_timing\.", "timing generator"),
]

MACRO = r"^u_(ls\d\.u_ram\d|readout\.u_pp\d)\.u_macro$"
LINE_STORE_MACRO = r"^u_ls\d\.u_ram\d\.u_macro$"
READ_REGISTERS = r"^u_ls\d\.word\["
STREAM_PORTS = r"^(fbi|fbo|fbr)_"
MIRROR_PORTS = r"^mir_"
OTHER_PORTS = r"^(apb|act)_"
SCAN_PORTS = r"^scan_(in|out)\["


class Fail(Exception):
    pass


def is_port(path, side):
    return path[side + "_pin"] == path[side] and "/" not in path[side + "_pin"]


def classify(path):
    """The class of a path and, under other, what it is"""
    start, end = path["start"], path["end"]
    if path["group"] == "path delay" or path["launch_clock"] not in ("-", path["clock"]):
        return "crossings", ""
    if path["end_pin"].endswith("/SI") or re.match(SCAN_PORTS, start) or re.match(SCAN_PORTS, end):
        return "other", "scan chains"
    if re.match(MACRO, end) and not is_port(path, "end"):
        return "macro inputs", ""
    if re.match(LINE_STORE_MACRO, start):
        return "line-store read into the window", "from the macros"
    if re.match(READ_REGISTERS, end):
        place = "from the select registers" if ".select[" in start else "from other registers"
        return "line-store read into the window", place
    if (is_port(path, "start") and re.match(STREAM_PORTS, start)) or \
            (is_port(path, "end") and (re.match(STREAM_PORTS, end) or re.match(MIRROR_PORTS, end))):
        return "stream and mirror port registers", ""
    if (is_port(path, "start") and re.match(OTHER_PORTS, start)) or \
            (is_port(path, "end") and re.match(OTHER_PORTS, end)):
        return "other", "APB and actuator ports"
    if re.match(r"^u_readout\.u_pp\d\.u_macro$", start):
        return "other", "ping-pong read into the mirror side"
    if end.startswith("u_timing."):
        return "NCO and loop", ""
    if end.startswith("u_filter."):
        return "filter stages", ""
    for pattern, place in OTHER_PLACES:
        if re.match(pattern, end):
            return "other", place
    return "other", "ends at " + end


def read_session(folder, mode, corner, checks):
    """Paths by check and the timer's worst slack of each check"""
    name = os.path.join(folder, "%s_%s.tsv" % (mode, corner))
    try:
        with open(name) as table:
            lines = table.read().splitlines()
    except OSError as error:
        raise Fail("cannot read %s: %s" % (name, error))
    header = [line for line in lines if not line.startswith("#")][:1]
    if header != ["\t".join(COLUMNS)]:
        raise Fail("%s: columns must be %s" % (name, " ".join(COLUMNS)))
    paths = {check: [] for check in checks}
    worst = {}
    for number, line in enumerate(lines, start=1):
        if line.startswith("# worst "):
            fields = line.split()
            try:
                worst[fields[2]] = float(fields[3])
            except (IndexError, ValueError):
                raise Fail("%s line %d: unread worst slack" % (name, number))
            continue
        if line.startswith("#") or line == header[0]:
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[0] not in paths:
            raise Fail("%s line %d: unread line" % (name, number))
        path = dict(zip(COLUMNS, fields))
        try:
            path["slack_ps"] = float(path["slack_ps"])
        except ValueError:
            raise Fail("%s line %d: no slack" % (name, number))
        path["class"], path["detail"] = classify(path)
        paths[path["check"]].append(path)
    for check in checks:
        if check not in worst:
            raise Fail("%s has no worst %s slack" % (name, check))
        for clock in CLOCKS:
            if not any(path["clock"] == clock for path in paths[check]):
                raise Fail("%s: no %s path ends on %s" % (name, check, clock))
    return paths, worst


def read_report(name):
    """Paths of a sign-off report: start, end, group, slack in ps and the lines of the excerpt"""
    try:
        with open(name) as report:
            text = report.read()
    except OSError as error:
        raise Fail("cannot read %s: %s" % (name, error))
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        lines = block.splitlines()
        start = re.match(r"Startpoint: (\S+)", lines[0])
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            raise Fail("%s: unread path from %s" % (name, lines[0]))
        excerpt = [line for line in lines if re.match(r"(Startpoint|Endpoint|Path Group): ", line)]
        for label in ("data required time", "data arrival time"):
            found = [line for line in lines if line.rstrip().endswith(label)]
            if not found:
                raise Fail("%s: no %s in the path from %s" % (name, label, lines[0]))
            excerpt.append(found[-1])
        excerpt.append(slack.group(0))
        paths.append({"start": start.group(1), "end": end.group(1), "group": group.group(1).strip(),
                      "slack_ps": float(slack.group(1)) * 1000.0, "excerpt": excerpt})
    if not paths:
        raise Fail("%s holds no path" % name)
    return paths


def check_layout(signoff, layout):
    """The sign-off must have timed this very layout"""
    name = os.path.join(signoff, "report.json")
    try:
        with open(name) as stream:
            inputs = json.load(stream)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        raise Fail("cannot read the sign-off's inputs from %s: %s" % (name, error))
    try:
        with open(layout, "rb") as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()
    except OSError as error:
        raise Fail("cannot read %s: %s" % (layout, error))
    timed = {path: value for path, value in inputs.items() if path.endswith(".def")}
    if digest not in timed.values():
        raise Fail("the sign-off in %s timed %s, not %s" % (signoff, ", ".join(timed) or "no DEF", layout))
    return digest


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def ps(value):
    return "%+.1f" % value


def sentence(name):
    return name[0].upper() + name[1:]


def label(analysis):
    check, mode, corner = analysis
    return "%s %s %s" % (check.capitalize(), mode, corner)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", required=True, help="folder of worst_paths.tcl's tables")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF that was timed")
    parser.add_argument("--run", required=True, help="run and commit that the figures come from")
    parser.add_argument("--count", type=int, default=10, help="paths listed per clock")
    parser.add_argument("--record", required=True, help="run record whose generated blocks are rewritten")
    parser.add_argument("--budget-now", help="PERIOD_PS:STREAM_DELAY_PS of clk_core as the layout was timed")
    parser.add_argument("--budget-at", help="PERIOD_PS:STREAM_DELAY_PS of clk_core to budget the classes at")
    args = parser.parse_args()
    if bool(args.budget_now) != bool(args.budget_at):
        parser.error("--budget-now and --budget-at go together")

    try:
        return run(args)
    except Fail as error:
        print("worst_paths: FAIL %s" % error)
        return 1


def run(args):
    # Read the timer's tables
    analyses = {}
    timer_worst = {}
    for mode, corner, checks in SESSIONS:
        print("worst_paths: reading %s %s" % (mode, corner))
        paths, worst = read_session(args.paths, mode, corner, checks)
        for check in checks:
            key = (check, mode, CORNER_TAGS[corner])
            analyses[key] = paths[check]
            timer_worst[key] = worst[check]

    # Read the sign-off's reports of the same layout
    digest = check_layout(args.signoff, args.layout)
    reports = {}
    for key in ANALYSES:
        check, mode, corner = key
        name = os.path.join(args.signoff, "timing", mode, corner, "%s.rpt" % check)
        reports[key] = read_report(name)
        print("worst_paths: read %d paths of %s" % (len(reports[key]), name))

    # Compare the worst slack of each group with the sign-off's
    failed = []
    comparison = []
    differences = []
    for key in ANALYSES:
        signoff_groups = {}
        for path in reports[key]:
            signoff_groups[path["group"]] = min(path["slack_ps"], signoff_groups.get(path["group"], 1e9))
        for group, slack in sorted(signoff_groups.items()):
            mine = [path["slack_ps"] for path in analyses[key] if path["group"] == group]
            if not mine:
                failed.append("%s, group %s: no path" % (label(key), group))
                continue
            difference = min(mine) - slack
            differences.append(abs(difference))
            print("worst_paths: %s, %s: sign-off %.1f ps, here %.1f ps" % (label(key), group, slack, min(mine)))
        signoff_worst = min(signoff_groups.values())
        comparison.append([label(key), ps(signoff_worst), ps(timer_worst[key]), "%+.2f" % (timer_worst[key] - signoff_worst)])

    # Take the worst paths of each clock, one per endpoint
    listed = {}
    for key in ANALYSES:
        for clock in CLOCKS:
            by_end = {}
            for path in analyses[key]:
                if path["clock"] == clock and (path["end_pin"] not in by_end
                                               or path["slack_ps"] < by_end[path["end_pin"]]["slack_ps"]):
                    by_end[path["end_pin"]] = path
            listed[key, clock] = sorted(by_end.values(), key=lambda path: path["slack_ps"])[:args.count]

    # Write every listed path
    list_name = os.path.join(args.paths, "worst_paths.tsv")
    with open(list_name, "w") as stream:
        stream.write("# Generated by scripts/worst_paths.py (make worst-paths) from %s\n" % args.run)
        stream.write("check\tmode\tcorner\tclock\trank\tslack_ps\tclass\tdetail\tstart\tend\tend_pin\tin_signoff_report\n")
        for key in ANALYSES:
            names = {(path["start"], path["end"]) for path in reports[key]}
            for clock in CLOCKS:
                for rank, path in enumerate(listed[key, clock], start=1):
                    stream.write("\t".join([*key, clock, str(rank), "%.1f" % path["slack_ps"], path["class"],
                                            path["detail"], path["start"], path["end"], path["end_pin"],
                                            "yes" if (path["start"], path["end"]) in names else "no"]) + "\n")
    print("worst_paths: wrote %s" % list_name)

    blocks = {}
    blocks["sources"] = [
        "Figures from %s. Layout ``%s`` (SHA-256 %s...), parasitics and library views"
        " of the sign-off in ``%s``, compared with its ``setup.rpt`` and ``hold.rpt``."
        % (args.run, args.layout, digest[:12], args.signoff)]
    blocks["comparison"] = table(["Check", "Sign-off (ps)", "Here (ps)", "Difference (ps)"], comparison) + [
        "", "Over the %d path groups of these reports, the worst slacks differ by at most %.2f ps."
        % (len(differences), max(differences))]

    # Worst slack and count among the listed paths, by class
    def cell(key, paths, within):
        if not paths:
            return "none"
        count = sum(id(path) in within for path in paths)
        return "%s (%d)" % (ps(min(path["slack_ps"] for path in paths)), count)

    class_rows = []
    for name in CLASSES:
        row = [name]
        for key in ANALYSES:
            within = {id(path) for clock in CLOCKS for path in listed[key, clock]}
            row.append(cell(key, [path for path in analyses[key] if path["class"] == name], within))
        class_rows.append(row)
    blocks["classes"] = table(["Class"] + [label(key) for key in ANALYSES], class_rows)

    detail_rows = []
    for name in CLASSES:
        details = sorted({path["detail"] for key in ANALYSES for path in analyses[key]
                          if path["class"] == name and path["detail"]})
        for detail in details:
            row = ["%s, %s" % (name, detail)]
            for key in ANALYSES:
                within = {id(path) for clock in CLOCKS for path in listed[key, clock]}
                row.append(cell(key, [path for path in analyses[key]
                                      if path["class"] == name and path["detail"] == detail], within))
            detail_rows.append(row)
    blocks["details"] = table(["Class, place"] + [label(key) for key in ANALYSES], detail_rows)

    clock_rows = []
    for key in ANALYSES:
        row = [label(key)]
        for clock in CLOCKS:
            worst = listed[key, clock][0]
            row.append("%s %s" % (ps(worst["slack_ps"]), worst["detail"] or worst["class"]))
        clock_rows.append(row)
    blocks["clocks"] = table(["Check"] + CLOCKS, clock_rows)

    # Each class's worst setup and hold path, as the sign-off reports it where it does
    excerpts = []
    for name in CLASSES:
        for check in ("setup", "hold"):
            found = [(path["slack_ps"], key, path) for key in ANALYSES if key[0] == check
                     for path in analyses[key] if path["class"] == name]
            if not found:
                excerpts += ["%s, %s: no path." % (sentence(name), check), ""]
                continue
            slack, key, path = min(found, key=lambda item: item[0])
            place = " (%s)" % path["detail"] if name == "other" else ""
            excerpts.append("%s%s, worst %s path, %s %s: %s ps from ``%s`` to ``%s``."
                            % (sentence(name), place, check, key[1], key[2], ps(slack), path["start"], path["end_pin"]))
            shown = [report for report in reports[key] if (report["start"], report["end"]) == (path["start"], path["end"])]
            if shown:
                excerpts += ["", "::", ""] + ["    " + line for line in shown[0]["excerpt"]]
            else:
                groups = [report["group"] for report in reports[key]]
                kept = max(groups.count(group) for group in groups)
                excerpts.append("It is not among the %d paths per group of the sign-off's %s.rpt (%s %s)."
                                % (kept, check, key[1], key[2]))
            excerpts.append("")
    blocks["excerpts"] = excerpts[:-1]

    if args.budget_now:
        blocks["budget"] = budget(args, analyses[("setup", "func", "SS")])

    # Leave the record as it was when a group of the sign-off has no path here
    if failed:
        for problem in failed:
            print("worst_paths: FAIL %s" % problem)
        return 1
    print("worst_paths: largest difference from the sign-off's worst slack of a group %.2f ps" % max(differences))
    write_record(args.record, blocks)
    print("worst_paths: wrote %s" % args.record)
    return 0


def read_budget(text):
    try:
        period, delay = (float(field) for field in text.split(":"))
    except ValueError:
        raise Fail("a budget is PERIOD_PS:STREAM_DELAY_PS, not %s" % text)
    return period, delay


def budget(args, paths):
    """Worst setup slack of each class and place on clk_core, as timed and at another period"""
    period_now, delay_now = read_budget(args.budget_now)
    period_at, delay_at = read_budget(args.budget_at)
    internal_loss = period_now - period_at
    stream_loss = internal_loss - (delay_now - delay_at)
    rows = []
    groups = {}
    for path in paths:
        if "clk_core" not in (path["clock"], path["launch_clock"]):
            continue
        streams = (is_port(path, "start") and re.match(STREAM_PORTS, path["start"])) or \
                  (is_port(path, "end") and re.match(STREAM_PORTS, path["end"]))
        scan = (is_port(path, "start") and re.match(SCAN_PORTS, path["start"])) or \
               (is_port(path, "end") and re.match(SCAN_PORTS, path["end"]))
        loss = stream_loss if streams else internal_loss / 2 if scan else internal_loss
        name = path["class"] + (", " + path["detail"] if path["detail"] else "")
        groups.setdefault(name, []).append((path["slack_ps"], path["slack_ps"] - loss, path))
    if not groups:
        raise Fail("no clk_core setup path to budget")
    for name, items in sorted(groups.items(), key=lambda item: min(entry[1] for entry in item[1])):
        now, at, path = min(items, key=lambda entry: entry[1])
        short = sum(1 for entry in items if entry[1] < 0)
        rows.append([name, str(len(items)), ps(now), ps(at), str(short),
                     "``%s`` to ``%s``" % (path["start"], path["end_pin"])])
    lines = ["Setup of every endpoint in ``func`` at SS that ``clk_core`` launches or captures, timed at"
             " %.3f ps, and the same paths at %.3f ps: %.1f ps less for a register path or a crossing bounded"
             " by the core period, %.1f ps less for a stream port path, whose external delay goes from"
             " %.0f to %.0f ps, and half the period's change for a scan port path, whose idle budget is half"
             " the period." % (period_now, period_at, internal_loss, stream_loss, delay_now, delay_at), ""]
    return lines + table(["Class, place", "Endpoints", "Slack (ps)", "At %.1f ps" % period_at, "Short", "Worst path"], rows)


def write_record(name, blocks):
    """Rewrite the generated blocks of the record between their markers"""
    if not os.path.exists(name):
        print("worst_paths: %s is new, with the generated blocks alone" % name)
        title = "Worst paths of the routed design"
        parts = [title, "=" * len(title), ""]
        for block in blocks:
            parts += [".. begin %s, generated by make worst-paths" % block, ".. end %s" % block, ""]
        with open(name, "w") as stream:
            stream.write("\n".join(parts))
    try:
        with open(name) as stream:
            text = stream.read()
    except OSError as error:
        raise Fail("cannot read %s: %s" % (name, error))
    for block, lines in blocks.items():
        begin = ".. begin %s, generated by make worst-paths" % block
        end = ".. end %s" % block
        pattern = re.compile(r"^%s\n.*?^%s$" % (re.escape(begin), re.escape(end)), re.M | re.S)
        if len(pattern.findall(text)) != 1:
            raise Fail("%s has no single block %s" % (name, block))
        body = "\n".join([begin, ""] + lines + ["", end])
        text = pattern.sub(lambda match: body, text)
    with open(name, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    sys.exit(main())
