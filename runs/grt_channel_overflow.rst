Global route overflow at the macro rows
=======================================

Runs 4 to 6 and 9 to 13 in ``runs.csv``.

Cause
-----

Run 4 met timing at global route but ended with overflow on 26 gcell edges,
most of them on M6 and M4 at the mouths of the line-store channels. The
stock limit of 30 rounds stopped the router while the overflow still halved
every five rounds::

    [INFO GRT-9038] Overflow: 66 tracks on 66 gcell edges, 0 edges short of tracks.
    [INFO GRT-9038] Overflow: 47 tracks on 47 gcell edges, 0 edges short of tracks.
    [INFO GRT-9038] Overflow: 26 tracks on 26 gcell edges, 0 edges short of tracks.
    [INFO GRT-9011] Tightest area (94.6, 77.5) (96.9, 79.8) um: 103% of what detailed routing can fill

With 100 rounds (run 5) it stopped at 18 edges. The congestion report put
them at the pin edges of the macros inside the channels, for example at
x 97.5 um next to the pins of line store 3. The 36 um of that channel
nearest the band held 927 cells, 268 of them taps and 202 scan flops, and
they took the horizontal tracks that the 128-bit read and write buses need to
leave the channel.

Fix
---

``flow/macros.tcl`` puts a soft placement blockage over each of the eight
channels, so the global placer leaves them to the macro pins while
legalization and repair may still use their rows. Run 6 routed globally
without overflow and met timing at the slow and fast corners.

On the netlist of commit 29dd01f (run 9) one edge overflowed again, 3.3 um
above the south row at x 166 um, among the nets of the line store 2 word
registers. The global route of run 9 was passed to the detailed router,
which closed it, but the flow now stops after global route when any edge
overflows. Lowering the placement density to 0.55 (run 10) moved the
overflow rather than removing it (3 edges, all between 87 and 91 um, just
above the south row). Over the macros only M6 runs horizontally, because
the macros block M1 to M4, so traffic along the row takes the first rows
above it. ``MACRO_ROWS_HALO_Y`` in ``flow/config.mk`` now stops the rows
3 um from the macros (it was 1 um), and run 11 routed without overflow.

Run 12 added the port buffers of ``port_buffers.rst``, and three edges
overflowed again, 5 to 10 um above the south row at x 99 and 108 um, one
track short on each of M2, M4 and M6. Routed again from the same clock tree,
the global route had no overflow once the horizontal layers kept 20% of
their tracks for the detailed router instead of the platform's 25%, while
the vertical layers kept 25%. The detailed router had closed the same kind
of spot in runs 7 and 9 without a violation, and the router's own estimate
put the tightest place at 96% of what it can fill.
``flow/global_route_layers.tcl`` sets this before the global route, and
run 13 routed in detail with no violation.

Results
-------

=============================== ====== ====== ====== ====== ====== ====== ====== ======
Figure                          Run 4  Run 5  Run 6  Run 9  Run 10 Run 11 Run 12 Run 13
=============================== ====== ====== ====== ====== ====== ====== ====== ======
Router rounds                   30     100    100    100    100    100    100    100
Channel blockages               no     no     yes    yes    yes    yes    yes    yes
Placement density               0.60   0.60   0.60   0.60   0.55   0.60   0.60   0.60
Row halo at the macro rows (um) 1      1      1      1      1      3      3      3
Horizontal track reserve        25%    25%    25%    25%    25%    25%    25%    20%
Overflowing gcell edges         26     18     0      1      3      0      3      0
Setup WNS at global route       0      0      0      0      0      0      0      0
Hold WNS at global route        0      0      0      0      0      0      0      0
clk_core insertion, estimate    264.8  267.8  270.2  290.8  288.8  300.4  311.9  314.0
=============================== ====== ====== ====== ====== ====== ====== ====== ======

Runs 10 and 11 ran in folders of their own (``FLOW_DIR``), with the setting
on the command line, and stopped at global route. Note that the content
stamps do not see command-line settings, so such a trial needs a fresh
folder. The routed figures of run 13 are in ``port_buffers.rst``.
