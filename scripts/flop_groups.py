#!/usr/bin/env python3
"""Group the flops of a sign-off power run by register and rank them.

Reads the sign-off's per-instance power table and the workload's activity
(both written by a sign-off run with its power check) and prints, for each
register (instance name without bit indices and cell suffix): its flops, the
flops' power, the share of clock cycles in which the flops' clock pin sees an
edge (1.0 = clocked every cycle, no gate), and the Q toggles per clock
cycle. A register that is clocked every cycle and whose Q changes in few
cycles is a candidate for a clock gate.

Usage: flop_groups.py SIGNOFF_OUT_DIR --netlist FINAL_NETLIST [--design sfg|sfg_w256] [--min-flops N] [--top N]

Each flop's clock is found by tracing its clock pin in the final netlist
through the tree's buffers and the clock gates to a clock port, and the
shares are of that clock's cycles. The script fails when an input is
missing, when a flop of the power table has no clock or output activity, or
when a clock pin can't be traced to a port.
"""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402

THROUGH = re.compile(r"^(BUF|CKBUF|HB\d|ICG)")

ACT_RE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
FLOP_RE = re.compile(r'^(S?DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)')


def unescape(name):
    return name.replace("\\", "")


def group_name(inst):
    base = inst.split("$")[0]
    base = re.sub(r"\[\d+\]", "", base)
    return base


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("out")
    ap.add_argument("--netlist", required=True)
    ap.add_argument("--design", default="sfg", help="top module of the netlist")
    ap.add_argument("--min-flops", type=int, default=8)
    ap.add_argument("--top", type=int, default=40)
    args = ap.parse_args()
    out = Path(args.out)
    power = out / "power" / "instances.tsv"
    activity = out / "activity" / "activity.tcl"
    for f in (power, activity, Path(args.netlist)):
        if not f.is_file():
            sys.exit(f"flop_groups: missing {f}")

    act = {}
    with open(activity) as fh:
        for line in fh:
            if not line.startswith('set "::so::activity('):
                continue  # the script's own code after the table
            m = ACT_RE.match(line.strip())
            if not m:
                sys.exit(f"flop_groups: unparsed activity line: {line.strip()[:120]}")
            act[unescape(m.group(1))] = float(m.group(2))

    if not act:
        sys.exit("flop_groups: no activity in the activity file")

    # clock frequencies: each clock port toggles twice a cycle
    clocks = {p: act[p] / 2 for p in ("clk_core", "clk_mir", "clk_apb", "clk_act") if p in act}
    if len(clocks) != 4:
        sys.exit("flop_groups: clock ports missing from the activity")

    netlist = Netlist(args.netlist, args.design)

    def clock_of(inst):
        if inst not in netlist.instances:
            sys.exit(f"flop_groups: {inst} of the power table is not in the netlist")
        net = netlist.net(inst, "CLK")
        for _ in range(64):
            if net in clocks:
                return net
            driver = netlist.drivers.get(net)
            if driver is None:
                break
            master = netlist.master(driver[0])
            if not THROUGH.match(master):
                break
            net = netlist.net(driver[0], "CLK" if master.startswith("ICG") else "A")
        sys.exit(f"flop_groups: the clock pin of {inst} reaches no clock port")

    groups = defaultdict(lambda: {"flops": 0, "power": 0.0, "clk": 0.0, "q": 0.0, "ref": set()})
    with open(power) as fh:
        header = fh.readline().split("\t")
        if header[:2] != ["instance", "cell"]:
            sys.exit("flop_groups: unexpected power table header")
        for line in fh:
            inst, cell, _i, _s, _l, total = line.rstrip("\n").split("\t")
            if not re.match(r"^(SDFH|SDFL|DFFH|DFFL|ASYNC_DFFH)", cell):
                continue
            clk = act.get(inst + ".CLK")
            q = act.get(inst + ".QN", act.get(inst + ".Q"))
            if clk is None or q is None:
                sys.exit(f"flop_groups: no activity for {inst}")
            g = groups[group_name(inst)]
            g["flops"] += 1
            g["power"] += float(total)
            g["clk"] += clk / 2
            g["q"] += q
            g["ref"].add(clock_of(inst))

    rows = []
    for name, g in groups.items():
        if g["flops"] < args.min_flops:
            continue
        if len(g["ref"]) != 1:
            sys.exit(f"flop_groups: {name} spans the clocks {sorted(g['ref'])}")
        ref_name = next(iter(g["ref"]))
        ref = clocks[ref_name]
        rows.append((g["power"], name, g["flops"], g["clk"] / g["flops"] / ref, g["q"] / g["flops"] / ref, ref_name))
    rows.sort(reverse=True)
    total = sum(r[0] for r in rows)
    print(f"{'register':58s} {'flops':>6s} {'mW':>7s} {'clocked':>8s} {'Q/cycle':>8s} clock")
    for p, name, n, clocked, qpc, ref in rows[: args.top]:
        print(f"{name:58s} {n:6d} {p*1e3:7.3f} {clocked:8.3f} {qpc:8.4f} {ref}")
    print(f"flop power of the groups listed or not: {total*1e3:.3f} mW in {sum(r[2] for r in rows)} flops")


if __name__ == "__main__":
    main()
