#!/usr/bin/env python3
"""Broken netlist copies for the netlist simulations"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from netlist import Netlist  # noqa: E402
from scan_chains import trace  # noqa: E402


def escaped(name):
    return re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else re.escape(name) + r"\b"


def cut_chain(text, netlist, chain):
    """Tie the scan input of the middle flop of a chain low, as if the link into it were cut"""
    flops, _ = trace(netlist, chain)
    flop = flops[len(flops) // 2]
    net = netlist.net(flop, "SI")
    pattern = re.compile(r"(%s\s*\([^;]*?\.SI\s*\()\s*%s\s*\)" % (escaped(flop), escaped(net).replace(r"\ ", r"\s*")),
                         re.S)
    text, count = pattern.subn(r"\g<1>1'b0)", text, count=1)
    if count != 1:
        sys.exit("break_netlist: SI of %s not found" % flop)
    print("break_netlist: chain %d cut at flop %d of %d (%s), SI tied low" % (chain, len(flops) // 2, len(flops), flop))
    return text


def cut_reset(text, port):
    """Disconnect a reset port from every cell that it drives"""
    text, count = re.subn(r"(\.\w+\s*\()\s*%s\s*\)" % re.escape(port), r"\g<1>1'b1)", text)
    if count == 0:
        sys.exit("break_netlist: %s drives no cell" % port)
    print("break_netlist: %s disconnected from %d pins, which are tied high" % (port, count))
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--top", default="sfg")
    parser.add_argument("--cut-chain", type=int, help="chain whose middle link is cut")
    parser.add_argument("--cut-reset", help="reset port to disconnect")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    if args.cut_chain is not None:
        text = cut_chain(text, Netlist(args.netlist, args.top), args.cut_chain)
    if args.cut_reset:
        text = cut_reset(text, args.cut_reset)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as output:
        output.write(text)
    print("break_netlist: wrote %s" % args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
