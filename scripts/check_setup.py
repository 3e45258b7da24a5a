#!/usr/bin/env python3
# Constraint check of the placed design

"""Fail on any unconstrained endpoint or unclocked input in a check_setup report,
except the reset pins and the first stages of their synchronizers."""

import re
import sys

# The reset pins are asynchronous. They carry a set_max_delay bound and no input
# delay, so the timer lists them and the D pins of their synchronizers' first
# stages, and nothing else may appear.
RESET_PORT = re.compile(r"^rst_(core|mir|apb|act)_n$")
RESET_STAGE = re.compile(r"^u_rst_(core|mir|apb|act)\.first_stage\S*/D$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_setup.py CHECK_SETUP_REPORT")
    with open(sys.argv[1]) as report:
        lines = report.read().splitlines()

    section = None
    problems = []
    for line in lines:
        if not line.strip():
            continue
        heading = re.match(r"^Warning: There (?:is|are) \d+ (.+?)\.$", line)
        if heading:
            section = heading.group(1)
            if section not in ("input ports missing set_input_delay", "input port missing set_input_delay",
                               "unconstrained endpoints", "unconstrained endpoint"):
                problems.append(line)
            continue
        name = line.strip()
        if section is None:
            problems.append("unparsed line: " + line)
        elif section.startswith("input port") and RESET_PORT.match(name):
            continue
        elif section.startswith("unconstrained") and RESET_STAGE.match(name):
            continue
        else:
            problems.append("%s: %s" % (section, name))

    for problem in problems:
        print("check_setup:", problem)
    if problems:
        sys.exit("check_setup: %d problems" % len(problems))
    print("check_setup: constrained, apart from the %s" % "reset pins and their first synchronizer stages")


if __name__ == "__main__":
    main()
