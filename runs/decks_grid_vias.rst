Grid vias under the deck
========================

Runs 13 and 15 in ``runs.csv``.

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

Results
-------

Filled in from run 15 below.
