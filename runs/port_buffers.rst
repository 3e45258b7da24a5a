Port buffers
============

Runs 9 and 12 to 14 in ``runs.csv``.

Cause
-----

Run 9 reached GDS with timing met, and the sign-off's timing checks agreed,
but its electrical check failed on one port::

    FAIL  electrical   12 of 13 items passed, 287 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: fbr_valid
    PASS  slack        36 of 36 items passed, 288 s
    PASS  clocks       28 of 28 items passed, 632 s
    figures: wire_length_um=5.0786e+05 period_ns=0.94118 setup_slack_ns=0.026533 hold_slack_ns=0.008848

The placer buffers every port, but timing repair may rebuild the logic behind
a port or take a buffer out. In run 9 ``fbr_valid`` drove a repair buffer
after placement and the gate ``_78126_`` directly after the clock tree
stage's repair. Run 7 passed the same check only because no repair had
touched its port buffers.

Fix
---

``flow/port_buffers.tcl`` runs in the clock tree stage before timing repair.
It keeps the buffer that an input drives alone, or that drives an output
alone, inserts a BUFx4 where there is none, and marks all of them
``dont_touch``, so that the later repairs keep them. Unconnected ports and
clock ports are left out. The rule is stricter than the sign-off's, which
accepts a port that drives several buffers, so on the database of run 9 it
kept 519 buffers and added 66.

Run 12 also takes the row halo of
``grt_channel_overflow.rst`` and writes drawn metal under the 17 block pins
that had it only on the pin datatype of the GDS (``flow/gds_pins.py``). These
pins belong to ports that nothing is connected to, so the router drew no wire
there.

The global route of run 12 then overflowed on three edges above the south
row again, and the flow stopped there. Run 13 reserves 20% rather than 25%
of the horizontal tracks for the detailed router
(``flow/global_route_layers.tcl``), and routed globally without overflow.

Results
-------

Run 13 was checked with ``signoff run signoff/sfg.toml --only
slack,clocks,electrical,routing --out build/signoff_pd``::

    PASS  electrical   13 of 13 items passed, 156 s
    PASS  slack        36 of 36 items passed, 157 s
    PASS  routing      5 of 5 items passed, 392 s
    PASS  clocks       28 of 28 items passed, 520 s
    figures: wire_length_um=5.177e+05 period_ns=0.94118 setup_slack_ns=0.025122 hold_slack_ns=0.009622

=================================== ============ ============ ============
Figure                              Run 9        Run 12       Run 13
=================================== ============ ============ ============
Port buffers kept / added           none added   532 / 53     532 / 53
Global route overflow (edges)       1            3            0
Router violations                   0            not routed   0
Setup slack SS, sign-off            +26.5 ps     not run      +25.1 ps
Hold slack FF, sign-off             +8.8 ps      not run      +9.6 ps
Hold slack SS, sign-off             not read     not run      +27.8 ps
Sign-off electrical check           fail         not run      pass
clk_core mean arrival SS, sign-off  not read     not run      242.1 ps
Clock skew, sign-off                not read     not run      22.7 ps
Registers on port paths, sign-off   not read     not run      12.1 ps
Cell area                           7855.3 um2   7863.5 um2   7890.8 um2
Hold buffers (cell area)            2.21%        2.26%        2.61%
SLVT cells                          4.9%         9.2%         8.8%
=================================== ============ ============ ============

Setup is closed at global route. The clock tree stage of runs 12 to 14
ended 46 ps short on the filter's product registers, where its repair
stopped because the miss was over 4% of the period::

    u_filter.low_product[1][7][16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1130.88 1176.97  -46.10 (VIOLATED)
    [WARNING RSZ-0062] Unable to repair all setup violations.

The repair at global route met every endpoint, and the sign-off's figure of
+25.1 ps above is on the routed layout. Run 14 repeated run 13 after comments
in ``flow/skew_schedule.tcl`` changed. Its clock tree DEF was the same as
before, so the later stages did not run again.

The power grid failed the deck's DRC on run 13 and was changed for run 16,
the final layout (``decks_grid_vias.rst``). Note that the sign-off's IR
drop, power and logic checks were not run on these layouts.
