#!/usr/bin/env python3
"""Prefix the modules of an RTL folder"""

import argparse
import os
import re
import sys

IDENT = r"[A-Za-z_][A-Za-z0-9_$]*"
DEFINITION = re.compile(r"\b(module|package|interface)\s+(?:(?:static|automatic)\s+)?(%s)" % IDENT)
SKIP = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"', re.S)


def blank_comments(text):
    """Replace comments and strings by spaces of the same length, so that offsets still match"""
    return SKIP.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


def definitions(code):
    found = {}
    for match in DEFINITION.finditer(code):
        found[match.group(2)] = match.group(1)
    return found


def package_text(text, name):
    """The package's own text without comments or blank space, for comparing two releases"""
    code = blank_comments(text)
    match = re.search(r"\bpackage\s+%s\b.*?\bendpackage\b" % re.escape(name), code, re.S)
    return re.sub(r"\s+", " ", match.group(0)).strip() if match else None


def reference_packages(folder):
    packages = {}
    for path in source_files(folder):
        with open(path) as handle:
            text = handle.read()
        for name, kind in definitions(blank_comments(text)).items():
            if kind == "package":
                packages[name] = package_text(text, name)
    return packages


def source_files(folder):
    return sorted(os.path.join(folder, name) for name in os.listdir(folder)
                  if name.endswith((".sv", ".v")) and os.path.isfile(os.path.join(folder, name)))


def rename(text, modules, packages, prefix):
    """Prefix definitions, instantiations and package references outside comments and strings"""
    code = blank_comments(text)
    edits = []
    if modules:
        names = "|".join(re.escape(name) for name in sorted(modules, key=len, reverse=True))
        defined = re.compile(r"\b(?:module|interface)\s+(%s)\b" % names)
        ended = re.compile(r"\b(?:endmodule|endinterface)\s*:\s*(%s)\b" % names)
        instance = re.compile(r"\b(%s)(?=\s*(?:#\s*\(|%s\s*(?:\[[^\]]*\]\s*)*\())" % (names, IDENT))
        for pattern in (defined, ended, instance):
            edits += [(match.start(1), match.group(1), pattern is instance) for match in pattern.finditer(code)]
    if packages:
        names = "|".join(re.escape(name) for name in sorted(packages, key=len, reverse=True))
        for pattern in (r"\bpackage\s+(?:(?:static|automatic)\s+)?(%s)\b", r"\bendpackage\s*:\s*(%s)\b",
                        r"\b(%s)(?=\s*::)"):
            edits += [(match.start(1), match.group(1), False)
                      for match in re.finditer(pattern % names, code)]

    # Apply from the end, so that earlier offsets stay valid. A definition with
    # parameters also looks like an instantiation, and counts as a definition.
    places = {}
    for start, name, is_instance in edits:
        places[start] = places.get(start, True) and is_instance
    for start in sorted(places, reverse=True):
        text = text[:start] + prefix + text[start:]
    return text, sum(places.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="folder with the RTL of one release")
    parser.add_argument("output", help="folder for the renamed copies")
    parser.add_argument("--prefix", required=True, help="prefix for every module name, such as r11_")
    parser.add_argument("--reference", help="RTL folder of the other release; its packages serve both "
                        "where they are the same, and differing ones are prefixed")
    parser.add_argument("--list", help="write a file list here, packages first")
    args = parser.parse_args()

    files = source_files(args.source)
    if not files:
        sys.exit("rename_modules: no .sv or .v file in %s" % args.source)
    texts = {}
    for path in files:
        with open(path) as handle:
            texts[path] = handle.read()

    # Collect the modules and packages that the folder defines
    defined = {}
    for path, text in texts.items():
        for name, kind in definitions(blank_comments(text)).items():
            if name in defined:
                sys.exit("rename_modules: %s is defined twice in %s" % (name, args.source))
            defined[name] = (kind, path)
    modules = {name for name, (kind, _) in defined.items() if kind != "package"}
    packages = {name for name, (kind, _) in defined.items() if kind == "package"}

    # Share a package that the reference holds unchanged, prefix one that differs
    shared = set()
    if args.reference:
        known = reference_packages(args.reference)
        for name in sorted(packages):
            ours = package_text(texts[defined[name][1]], name)
            if name in known and known[name] == ours:
                shared.add(name)
                print("rename_modules: package %s is the same in %s, kept once" % (name, args.reference))
            else:
                print("rename_modules: package %s differs from %s, prefixed" % (name, args.reference))
    renamed_packages = packages - shared

    # Write every file that still defines something of its own
    os.makedirs(args.output, exist_ok=True)
    written = []
    instances = 0
    for path in files:
        names = set(definitions(blank_comments(texts[path])))
        if names and names <= shared:
            continue
        text, count = rename(texts[path], modules, renamed_packages, args.prefix)
        instances += count
        target = os.path.join(args.output, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(text)
        written.append((not any(defined[name][0] == "package" for name in names), target))

    # Check that no definition kept its old name
    for _, target in written:
        with open(target) as handle:
            left = definitions(blank_comments(handle.read()))
        plain = [name for name in left if not name.startswith(args.prefix)]
        if plain:
            sys.exit("rename_modules: %s still defines %s" % (target, ", ".join(plain)))

    if args.list:
        with open(args.list, "w") as handle:
            for _, target in sorted(written, key=lambda item: item[0]):
                handle.write(os.path.abspath(target) + "\n")
    print("rename_modules: %d modules and %d packages of %s prefixed with %s, %d instantiations renamed, "
          "%d files in %s" % (len(modules), len(renamed_packages), args.source, args.prefix, instances,
                              len(written), args.output))


if __name__ == "__main__":
    main()
