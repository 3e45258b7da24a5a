First detailed routes
=====================

Runs 6 and 7 in ``runs.csv``.

Cause
-----

The first detailed route (run 6) converged from 3,647 violations to 6 and
stopped there::

    [WARNING DRT-9910] 6 violations are left after 6 rounds; this layout does not close.
    violation type: Metal Spacing
        srcs: inst:u_ls3.u_ram1.u_macro inst:u_ls3.u_ram2.u_macro
        bbox = (114.4060, 2.1840) - (114.4260, 86.1840) on Layer M4

All six lay between line-store pairs that stand back to back. The macro
placement put them 0.02 um apart, and the LEF of ``fakeram_256x128``
obstructs M1 to M4 over the whole macro, so the two obstructions break the
M4 spacing rule along the full 84 um.

The route report of run 6 also showed hold failing by 23.4 ps at the fast
corner, on scan inputs and the first flops of their chains, with 167 ps of
insertion on ``clk_core``. That report timed the extraction as it stood in
the session, which prices most nets only roughly. The final report writes
the SPEF and reads it back, and on run 7 it gave 247 ps of insertion and
8.3 ps of hold slack, as did the router's own repair and the sign-off
below.

Fix
---

``flow/macros.tcl`` leaves a gap of 0.54 um (ten sites) between pairs that
stand back to back, which moves the rows 1.6 um west. The route report now
writes ``5_route.spef`` and reads it back before it times the routes. After
detailed routing, the router's own timing repair on extracted parasitics
runs from ``tools/route_repair.tcl``. On runs 7 and 9 it found nothing to
repair, and on run 13 it added 458 hold buffers, which took the worst hold
slack in its own extraction from 4.8 ps to 9.9 ps.

Results
-------

Run 7 was checked with ``signoff run signoff/sfg.toml --only
slack,clocks,electrical,routing --out build/signoff_pd``::

    PASS  electrical   13 of 13 items passed, 125 s
    PASS  slack        36 of 36 items passed, 126 s
    PASS  routing      5 of 5 items passed, 248 s
    PASS  clocks       28 of 28 items passed, 476 s
    figures: wire_length_um=4.9768e+05 period_ns=0.94118 setup_slack_ns=0.070609 hold_slack_ns=0.008629

============================== ============== ==============
Figure                         Run 6          Run 7
============================== ============== ==============
Router violations              6              0
Setup slack, sign-off          not run        +70.6 ps
Hold slack, sign-off           not run        +8.6 ps
clk_core insertion, final      not run        247.1 ps
Hold buffers (cell area)       1.10%          1.20%
SLVT cells                     5.6%           11.2%
============================== ============== ==============

Note that the global route of run 7 had one overflowing edge, which the
detailed router closed. The flow now refuses to route in detail after such a
global route (``grt_channel_overflow.rst``). The other sign-off checks were
not run on run 7.
