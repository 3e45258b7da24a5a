Register file fix and routed hold margin
========================================

Runs 21 and 22 in ``runs.csv``.

Register file
-------------

The testbench's ``misses`` run found that an APB access whose setup phase
falls in the last cycle of an APB reset completed in the first cycle after
it and read 0 (*Saddleback-SFG design review*, T1). The first fix answered
such an access after a wait state, with ``apb_pready`` taken from the access
phase. Synthesis then reported a path from an input to an output::

    Note: [FLOW-040] 41008 cells, ...; the clock of 10000 ps is missed by 332 ps, at clk_apb
    Note: [FLOW-046] the latest path runs from apb_penable to apb_pready

The APB budgets give 5 ns outside the block on each side of the 10 ns
period, so no path may run from an input to an output. ``apb_pready`` now
comes from the registered reset and one flop that marks an access in
progress in the last reset cycle (commit 02a8853). Synthesis met every clock
again, and the netlist was proved equal to the RTL (``make equiv``).

Hold margin
-----------

Flow run 21, the first layout of that RTL, passed the sign-off's timing,
layout and deck checks (``--only logic,timing,layout,decks``), but kept only
5.4 ps of hold at the fast corner::

    hold/func/FF 0.005414 ns (at least 0)

The chip times the block flat, with its own wires and clock around it, and
such timing can read hold inside a block a few ps worse than the block's own
sign-off. The routed repair aimed at 5 ps (``SFG_ROUTED_HOLD_MARGIN``) on its
own extraction. It now aims at 12 ps (``flow/route.mk``), first tried in a
copy of the flow folder (``build/flow_hold12``) and then run in the flow at
commit 20de0ef (run 22), with the same final DEF. The figures of run 22 are
from ``signoff run signoff/sfg.toml --only
slack,electrical,power,ir,routing,clocks`` and from the project's checks
with that run's parasitics.

========================================= ============ ============
Figure                                    Run 21       Run 22
========================================= ============ ============
Setup slack func SS, sign-off             +68.1 ps     +68.1 ps
Hold slack func FF, sign-off              +5.4 ps      +14.0 ps
Hold slack func SS, sign-off              +27.3 ps     +35.8 ps
Hold buffers, share of cell area          2.49%        3.80%
CORE cells, ties, fill and taps left out  47,658       49,575
Static IR drop VDD, VSS                   not run      1.83%, 1.75%
Power on the workload run                 164.8 mW     164.8 mW
Global-route overflow, route violations   0, 0         0, 0
========================================= ============ ============

The routed repair added about 1,900 hold buffers to reach 12 ps. The timing
views of run 22 then failed ``check-liberty`` on the hold figure of the
``fbr`` inputs, which the view gives 14.9 ps (slow) and 9.2 ps (typical) more
than the timer reads on the layout, against 9.5 and 9.2 ps allowed.
