#!/usr/bin/env python3
"""Synchronizer instances in the RTL hierarchy"""

import argparse
import re
import sys

SYNC_MODULES = ("reset_sync", "sync_2ff", "sync_pulse")
KEYWORDS = {"module", "if", "else", "for", "case", "assign", "always", "always_ff", "always_comb",
            "always_latch", "begin", "end", "return", "function", "task", "logic", "wire", "reg",
            "input", "output", "inout", "parameter", "localparam", "typedef", "import", "initial"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def skip_parentheses(text, position):
    """Index just past the parenthesis group that opens at position"""
    depth = 0
    for index in range(position, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    return len(text)


def module_bodies(files):
    bodies = {}
    for path in files:
        with open(path) as source:
            text = strip_comments(source.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            bodies[match.group(1)] = match.group(2)
    return bodies


def instances(body, modules):
    """Child instances of a module body, each with the generate labels round it"""
    events = []
    for match in re.finditer(r"\bfor\s*\(\s*genvar\b", body):
        events.append((match.start(), "for", None))
    for match in re.finditer(r"\bbegin\b(?:\s*:\s*(\w+))?", body):
        events.append((match.start(), "begin", match.group(1)))
    for match in re.finditer(r"\bend\b", body):
        events.append((match.start(), "end", None))
    for match in re.finditer(r"\b(\w+)\s*(?=[#(]|\w)", body):
        name = match.group(1)
        if name not in modules or name in KEYWORDS:
            continue
        position = match.end()
        while position < len(body) and body[position].isspace():
            position += 1
        if body.startswith("#", position):
            position = body.index("(", position)
            position = skip_parentheses(body, position)
        instance = re.match(r"\s*(\w+)\s*\(", body[position:])
        if instance:
            events.append((match.start(), "instance", (name, instance.group(1))))
    events.sort(key=lambda event: event[0])

    found = []
    stack = []
    loop_pending = False
    for _, kind, value in events:
        if kind == "for":
            loop_pending = True
        elif kind == "begin":
            stack.append((value, loop_pending))
            loop_pending = False
        elif kind == "end" and stack:
            stack.pop()
        elif kind == "instance":
            prefix = []
            for label, loop in stack:
                if label:
                    prefix.append(label + ("[*]" if loop else ""))
            found.append((value[0], ".".join(prefix + [value[1]])))
    return found


def walk(bodies, module, path, out):
    for child, name in instances(bodies[module], bodies):
        child_path = name if not path else path + "." + name
        if child in SYNC_MODULES:
            out.append((child, child_path))
        walk(bodies, child, child_path, out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="sfg")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    bodies = module_bodies(args.files)
    if args.top not in bodies:
        sys.exit("sync_instances: no module %s in the sources" % args.top)
    found = []
    walk(bodies, args.top, "", found)
    with open(args.output, "w") as out:
        for module, path in found:
            out.write("%s %s\n" % (module, path))
    counts = {module: sum(1 for found_module, _ in found if found_module == module) for module in SYNC_MODULES}
    print("sync_instances: " + ", ".join("%d %s" % (counts[module], module) for module in SYNC_MODULES))


if __name__ == "__main__":
    main()
