#!/usr/bin/env python3
"""Port register arrivals against the mean arrival of their clock"""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_clock_tree import Results, read_arrivals  # noqa: E402

LIMIT_PS = 30.0
CLOCKS = ["clk_core", "clk_mir", "clk_apb", "clk_act"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", nargs="+", help="arrivals of each corner, from clock_sinks.tcl")
    args = parser.parse_args()

    results = Results("check_port_registers")
    for path in args.arrivals:
        print("check_port_registers: reading %s" % path)
        try:
            arrivals, note = read_arrivals(path)
        except (OSError, ValueError) as error:
            results.check("readable arrivals", False, "cannot run: %s" % error)
            continue
        print("check_port_registers: %s" % note)
        corner = note.split()[1] if note.startswith("corner ") else path

        # The mean counts every register clock pin of the clock, as the port budgets do
        for clock in CLOCKS:
            registers = {pin: (on_port, arrival) for pin, (name, kind, on_port, arrival) in arrivals.items()
                         if name == clock and kind != "macro_clock"}
            if not registers or any(math.isnan(arrival) for _, arrival in registers.values()):
                results.check("%s %s" % (clock, corner), False, "no arrival at some or all of its registers")
                continue
            mean = sum(arrival for _, arrival in registers.values()) / len(registers)
            on_ports = {pin: arrival - mean for pin, (on_port, arrival) in registers.items() if on_port}
            if not on_ports:
                results.check("%s %s" % (clock, corner), False, "no register on a port path")
                continue
            worst = max(on_ports, key=lambda pin: abs(on_ports[pin]))
            over = sum(abs(offset) > LIMIT_PS for offset in on_ports.values())
            results.check("%s %s" % (clock, corner), over == 0,
                          "%d of %d port registers more than %.0f ps from the mean of %.1f ps, worst %s at %+.1f ps"
                          % (over, len(on_ports), LIMIT_PS, mean, worst, on_ports[worst]))

    print("%d passed, %d failed" % (results.passed, results.failed))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
