Grid vias under the deck
========================

Runs 13, 15 and 16 in ``runs.csv``.

Cause
-----

The GDS of run 13 passed the sign-off's ``lvs`` check but failed ``drc`` on
two rules that stock blocks do not break, both in the power grid::

    FAIL  drc          3 of 5 items passed, 709 s
            fail rule/M7.W.2: 171 of 'Max. horizontal width of M7 : 640nm' at (50.36, 99.87) in sfg, ...
            fail rule/V6.S.1-2-3: 1860 of 'Min. spacing between V6 : 45nm' at (50.84, 99.99) in sfg, ...

``flow/pdn.tcl`` joins the M6 straps to the M9 straps through a stack of
vias, with M7 and M8 only as landings. Where a 0.288 um M6 strap crosses a
1.6 um M9 strap, the grid generator chose the wide M6 to M7 via rule and
made the M7 landing as wide as the M9 strap, 1.6 um, while M7 may be at most
0.64 um wide. The wide cuts of that rule (0.288 by 0.032 um) stood 0.034 um
apart, against 0.045 um.

Fix
---

The connection from M6 to M9 now has a cut pitch of 0.34 um across the M6
strap and at most two columns of cuts. Each crossing then has six V6 cuts
of 0.288 um in two columns 0.052 um apart, and the M7 landing is 0.628 um
wide.

The change was tried first in a folder of its own (run 15), with a copy of
``flow/pdn.tcl`` given as ``PDN_TCL``, and then made in the flow (run 16).
Two other settings were tried on the grid alone and went into no run:
splitting the cuts on M7 and M8 (``-split_cuts``) cut the grid off from its
pins (``PDN-0179``), and keeping M7 at its minimum width left three small V6
cuts a crossing.

Results
-------

Run 16 was checked with ``signoff run signoff/sfg.toml --only
slack,clocks,electrical,routing,drc,lvs --out build/signoff_pd``::

    PASS  lvs          7 of 7 items passed, 145 s
    PASS  electrical   13 of 13 items passed, 152 s
    PASS  slack        36 of 36 items passed, 153 s
    PASS  routing      5 of 5 items passed, 371 s
    PASS  clocks       28 of 28 items passed, 590 s
    PASS  drc          3 of 3 items passed, 784 s
    figures: wire_length_um=5.1851e+05 period_ns=0.94118 setup_slack_ns=0.037265 hold_slack_ns=0.009025

=================================== ============ ============
Figure                              Run 13       Run 16
=================================== ============ ============
DRC rules that stock blocks pass    2 fail       all pass
V6 cuts at an M6 and M9 crossing    15 (3 x 5)   6 (3 x 2)
Setup slack SS, sign-off            +25.1 ps     +37.3 ps
Hold slack SS, sign-off             +27.8 ps     +23.3 ps
Hold slack FF, sign-off             +9.6 ps      +9.0 ps
clk_core mean arrival SS, sign-off  242.1 ps     245.7 ps
Clock skew, sign-off                22.7 ps      26.0 ps
Registers on port paths, sign-off   12.1 ps      14.5 ps
Clock slew, sign-off                30.2 ps      30.9 ps
Wire length                         517,696 um   518,514 um
Worst VDD drop, flow estimate       41.1 mV      57.5 mV
Hold buffers (cell area)            2.61%        2.14%
SLVT cells                          8.8%         10.5%
=================================== ============ ============

The deck ran on 128 of the die's 638 windows, as the sign-off chooses, so
the other windows are unchecked. Note that fewer cuts at each crossing raise
the flow's own estimate of the worst drop on VDD from 41 mV to 58 mV at the
slow corner. The sign-off's ``ir`` check, which has its own sources and the
macro powers of the specification, was not run. Both estimates are over 2.5%
of 0.63 V (16 mV), so the grid's IR drop is open and belongs to the
floorplan's power grid.
