#!/usr/bin/env python3
"""Plant a fault in a copy of a source file"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="file to copy")
    parser.add_argument("copy", help="copy to write, with the fault")
    parser.add_argument("--replace", nargs=2, metavar=("TEXT", "FAULT"), required=True,
                        help="text that must occur exactly once, and its replacement")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    found = text.count(args.replace[0])
    if found != 1:
        sys.exit("plant_fault: %r occurs %d times in %s, not once" % (args.replace[0], found, args.source))
    with open(args.copy, "w") as handle:
        handle.write(text.replace(args.replace[0], args.replace[1]))
    print("plant_fault: %s: %r became %r" % (args.copy, args.replace[0], args.replace[1]))


if __name__ == "__main__":
    main()
