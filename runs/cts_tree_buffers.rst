Clock tree buffers
==================

Runs 1, 2, 8 and 9 in ``runs.csv``.

Cause
-----

Run 1 gave the tree builder a list of LVT buffers from BUFx4 to BUFx16f and
a BUFx16f root. The tree met the 40 ps skew limit, but the leaves were built
from small buffers and the insertion of ``clk_core`` came to 310 ps, which
left 40 ps against the 350 ps limit before routing::

    skew_schedule: clk_core register mean 277.5 ps before joining, 292.9 ps after
    cts: clk_core insertion 310.2 ps, unscheduled sinks 285.3 to 310.2 ps, skew 25.0 ps

Run 2 left the choice to the tree builder (``-max_skew 40`` alone), which
built the trunks from BUFx12f and gave 221 ps at the registers before the
schedule joined the macros. After the RTL changes of commit 29dd01f the same
setting chose smaller buffers (314 buffers, where it had used 423) and the
insertion rose to 363 ps at the clock tree and 377 ps at global route::

    [INFO CTS-0901]  Latency 312.5 - 330.9 ps, skew 18.4 ps, largest slew at a register 44.9 ps, wire 14021 um
    grt: clk_core insertion 376.6 ps, unscheduled sinks 340.8 to 376.6 ps, skew 35.8 ps

Fix
---

``flow/cts.mk`` now names the buffers: a BUFx16f root and BUFx12f and
BUFx16f for the tree. On both netlists this gave 240 to 256 ps at the
registers from the tree builder, so the choice no longer follows the
netlist. The skew limit stays at 40 ps, because a limit of 60 ps changed
nothing on the second netlist.

Results
-------

============================== ========= ========= ========= =============
Figure                         Run 1     Run 2     Run 8     Run 9
============================== ========= ========= ========= =============
Buffers                        x4 to x16 own pick  own pick  x12f, x16f
Register mean before joining   277.5 ps  221.2 ps  332.7 ps  256.4 ps
Insertion at the clock tree    310.2 ps  256.3 ps  362.8 ps  277.6 ps
Insertion, final extraction    not run   not run   not run   265.4 ps
Skew outside the schedule      25.0 ps   21.5 ps   29.0 ps   18.7 ps
Hold buffers (cell area)       1.44%     1.08%     1.47%     1.33%
============================== ========= ========= ========= =============

Runs 8 and 9 are on the netlist of commit 29dd01f, and run 8 stopped at
global route. Note that insertion, skew and hold buffers in this table are
the flow's figures at the clock tree stage, at the slow corner with 5% OCV.
The sign-off's ``clocks`` check passed on runs 7, 9 and 13.
