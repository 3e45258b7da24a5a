Derivative sfg_w256: floorplan, layout and sign-off
===================================================

``sfg_w256`` is ``sfg`` with its line stores built from eight 256 x 256
macros (plan, section Derivative with 256-bit line stores). Its layout is
flow run 44 in ``runs.csv``: ``make LEVEL=sfg_w256 finish`` from its own
synthesis, in release 3.2's outline, with the settings in
``flow/config_w256.mk`` and the scripts named ``flow/*_w256.*``. The
figures below are from that run's reports and from the sign-off run of the
same layout (``signoff run signoff/sfg_w256.toml --record``), unless a line
names another run. ``make signoff`` in a clean clone of commit 867ebc3
rebuilt the same final DEF (SHA-256 81c1fb0d...) from an empty build folder
(``runs/release_3.3.rst``).

Floorplan
---------

.. image:: derivative_place.png
   :width: 480
   :alt: Placed layout of sfg_w256

Each line store is one facing pair of macros with a 24 um channel between
their pin edges, two pairs a row. The north row holds line stores 0 and 1
from west to east, and the south row line store 3 under 0 and line store 2
under 1, with the south macros flipped so that their read data faces the
band. The capture registers gather at the channel mouths on the band, and
the filter fills the band between them. The ping-pong column and the
keep-out keep ``sfg``'s places (the flow's log)::

    macros: line stores 0 and 3 at x 52.380, channel 85.630 to 109.674
    macros: line stores 1 and 2 at x 154.926, channel 188.176 to 212.220
    macros: line-store rows from x 52.380 to 245.470, channels of 24.00 um, gap between pairs 142.924 to 154.970
    macros: ping-pong column at x 245.538, y 26.190 to 160.590, 21.3 um to the east edge
    pins: 606 pins where release 3.2 has them
    pins: clk_core moved by 18.209 um into the gap between the south pairs
    pins: rst_core_n moved by 18.209 um into the gap between the south pairs

The floorplan was judged at placement and global route before any detailed
route. The first floorplan kept release 3.2's clk_core pin (x = 130.716 um)
over the gap between the south pairs, which needed a 28 um gap. Each later
attempt answered what the congestion map and the overflow report of the one
before showed:

============================================ =============== =====================================
Attempt                                      Overflow edges  What the reports showed
                                             at global route
============================================ =============== =====================================
Gap of 28 um over the pin                    8               capture registers spread into the
                                                             gaps beside their own macros, edges
                                                             short at the channel mouths
Placement density 0.50                       5               fewer, same places
Capture registers held in regions at the     27 to 198       the regions crowded the mouths
mouths (dropped)
Rows 3 um off every macro side (1 um before) 6               the edges along the macro sides
                                                             cleared
Gap of 12 um, clk_core and ``rst_core_n``    1               one vertical edge at line store 2's
moved into it                                                mouth
20% of M5 in reserve (25% before)            0, and 1 after  the repairs' incremental route
                                             the repairs     left one edge one track over
15% of M7 in reserve (25% before)            0               none
============================================ =============== =====================================

M7 carries 9.9% of its tracks at global route and M5 8.6%, so the smaller
reserves cost little. The final global route reports no overflow on any
layer, so ``make`` reaches detailed routing without a hand step, and the
four channels have none (``make LEVEL=sfg_w256 channel-overflow``). The
layouts of the dropped attempts were not kept.

Timing at placement and global route
------------------------------------

At the end of global placement the worst setup path at SS ran from the
writer's error count through buffers that the spreading had moved to the
north edge (-163 ps). A setup repair at the end of placement
(``flow/place_repair_w256.tcl``) brought the placed slack at SS to 0 (the
flow's ``place.txt``). At global route, with the skew schedule in place, the
classes that the plan budgets read:

================================= ============ ============ ============
Class (worst endpoint)            Setup SS     Setup FF     Hold FF
================================= ============ ============ ============
Read from the line stores         +360.5 ps    +472.5 ps
Line-store macro inputs           +101.1 ps    +403.0 ps    
Ping-pong write inputs            +247.5 ps    +497.6 ps
All paths, global route           0 violations              0 violations
================================= ============ ============ ============

The read from the macros keeps 360 ps at global route, against the plan's
estimate of about 400 ps. The tightest line-store input is line store 0's
write data, which the input slice in the west zone drives straight from
its entries.

Routed layout
-------------

.. image:: derivative_final.png
   :width: 480
   :alt: Routed layout of sfg_w256

The picture is the final layout of flow run 48, release 3.4's, which keeps
run 44's floorplan (section Layout of release 3.4). On run 44 the detailed
route ended with 0 violations and the final report gives no
setup or hold violation at either corner. The sign-off's ``slack`` check on
its own extraction gives the figures in the table below.

Worst paths
-----------

``runs/worst_paths_w256.rst`` holds the worst paths of every class on the
sign-off's parasitics. Setup binds at a stream port, ``fbo_ready`` into the
packer (+39.6 ps at SS), and hold on the scan chains (+13.8 ps at FF), as on
``sfg``. The derivative's own classes keep room: the read from the macros
+370.8 ps, the read through the 2:1 select from its select registers
+200.2 ps, and the macro inputs +145.0 ps, whose worst path runs from the
input slice's count through the entry select into line store 0's write
data. Nothing was done about them beyond the placement repair above.

Figures against release 3.2
---------------------------

=================================== ===================== ========================== ==========================
Figure                              Limit                 ``sfg_w256`` (run 44)      ``sfg`` release 3.2
=================================== ===================== ========================== ==========================
Cells after synthesis               100,000               35,519                     34,202 (release synthesis)
Setup, func SS                      0                     +39.6 ps                   +27.8 ps
Hold, FF and SS                     0                     +13.8 ps, +34.2 ps         +13.8 ps, +37.8 ps
Shift setup, SS                     0                     +2.88 ns                   +3.00 ns
clk_core insertion, SS              350 ps                278.2 ps                   273.3 ps
Skew outside the schedule, SS, FF   80 ps                 29.3 ps, 24.3 ps           28.7 ps, 20.9 ps
Scheduled sinks to the schedule     20 ps                 5.3 ps SS, 4.3 ps FF       4.5 ps SS
Port registers to their mean        30 ps                 13.4 ps                    7.5 ps
Hold buffers                        10% of cell area      3.00%                      4.13%
SLVT cells                          35%                   2.0%                       4.3%
Utilization at the floorplan        52%                   52.4%                      52.2%
Placed cells (spare cells)          none                  44,537 (700)               43,985 (700)
Static IR drop, VDD and VSS         2.5%                  1.60%, 1.41%               1.63%, 1.32%
Power, workload run                 none                  137.1 mW                   164.7 mW
Logic power (goal)                  27.7 mW               20.2 mW                    20.89 mW
Cell area (goal)                    7,700 um2             7,149.1 um2                6,925.3 um2
Die area (goal)                     59,460 um2            59,457 um2                 59,457 um2
Filter throughput (goal)            1199.9                1200.0                     1200.0
Line and branch coverage            90%                   100%, 100%                 100%, 100%
Mutants, all and control            26 of 30, 14 of 20    28, 20 (27, 19 by the      28, 20 (27, 19)
                                                          main testbench alone)
DRC, default draw                   0 judged markers      0                          0
=================================== ===================== ========================== ==========================

The derivative's figures come from its sign-off run on flow run 44
(``runs/signoff.csv``, rows ``sfg_w256``) and from ``make LEVEL=sfg_w256
pd-checks`` on the same layout with that run's parasitics (insertion,
skew, schedule, port registers, hold buffers, SLVT, utilization and cells);
release 3.2's from its release record. The mutants that survive the default draw are those of ``sfg``: the
first stage of a ping-pong handover synchronizer inverted, and the write
clock of a ping-pong macro inverted (``runs/mutants.rst``).

Spare cells
-----------

The 50 groups are placed for reach first (plan, section Spare cells of the
derivative), which mends finding S9 of ``sfg``, where the line stores'
registers lay up to 80 um from a group. On flow run 44 every register has a
spare flop of its own clock within 55 um (``make LEVEL=sfg_w256
spare-reach``, and the floorplan check's ``spare reach``)::

    spare_cells: every clk_act register within 6.6 um of a clk_act spare flop (farthest in u_rst_act), 1 flops
    spare_cells: every clk_apb register within 47.6 um of a clk_apb spare flop (farthest in u_apb), 9 flops
    spare_cells: every clk_core register within 54.5 um of a clk_core spare flop (farthest in u_window), 38 flops
    spare_cells: every clk_mir register within 43.2 um of a clk_mir spare flop (farthest in u_rst_mir), 2 flops

The reach is set by the layout, not by a change that is expected: groups
keep 3 um off the macros and out of the channels, so the registers at the
far ends of the channels cannot come much nearer.

Layout of release 3.4 (flow runs 46 to 48)
------------------------------------------

Release 3.4 changes the readout and the register file of both levels, so
the derivative is laid out again from its RTL with run 44's floorplan,
reserves and settings (``make LEVEL=sfg_w256 finish``). Global route then
left two gcell edges one track over the reserve, with free tracks on both:
a vertical edge in the column beside line store 2's west macro, where the
pair's read and write buses and the top pins' nets (clock, enables,
address) of both macros climb out of the channel, and a horizontal M2 edge
among the clock root's buffers at the die's centre. Each change aimed at
that corner moved the excess within the same column or made it worse:

=============================================== =============== ==================================
Global route of run 46's placement              Edges over the  Where
                                                reserve
=============================================== =============== ==================================
Run 44's reserves (M2, M3 20%, M4 15%, M5 20%,  2               M3 at (190.4, 85.5), M2 at
M7 15%)                                                         (99.2, 103.7)
M2 and M3 at 15%                                2               M5 at (188.1, 85.5) twice
M2, M3 and M5 at 15%                            1               M5 at (188.1, 85.5)
and M7 at 10%                                   1               M5 at (188.7, 85.5)
No reserve on M3 and M5 within 6 um of each     83              along the band's edge at y = 92
mouth
Soft blockages over the rows at each west       52              (placement changed, SLVT 6%)
macro's inner corner
=============================================== =============== ==================================

A detailed route of the first of these ended with 0 violations in 14 s, so
the layout keeps run 44's reserves and the global-route gate of the
derivative allows two edges one track over the reserve in every report of
the stage (``GRT_RESERVE_EDGES``, ``flow/flow.mk``), never more than one
track; sfg allows none. With one edge allowed the same global route stops.

Run 46 routed with 0 violations and its record sign-off passed, but the
floorplan check's spare reach failed: ``u_ls1.address[4]`` lay 57.5 um from
the nearest ``clk_core`` spare flop, against the 55 um for which the groups
are placed. Run 47 placed the groups for 50 um and left the same register
57.6 um away. At global placement, when the groups are placed, that
register sat over line store 1's west macro at (173.9, 206.7), 45.5 um from
its group, and legalization took it 18 um east into the channel. The group
placement now counts each of the 35 registers that lie over a macro at that
stage at the macro's nearest edge, and aims 5 um inside the reach
(``SFG_SPARE_REACH_MARGIN``).

============================== =========== =========== =========== =========
Figure                         Run 46      Run 47      Run 48      Limit
============================== =========== =========== =========== =========
Spare reach, clk_core          57.5 um     57.6 um     54.5 um     55 um
Edges over the reserve         2           2           1           2
Router violations              0           0           0           0
Setup at SS (post-route stage) +49.3 ps    +44.3 ps    +68.6 ps
Hold at FF (post-route stage)  +13.6 ps    +13.5 ps    +13.8 ps
clk_core insertion (final)     294.3 ps    301.2 ps    288.0 ps    350 ps
Cell area                      7,153.8 um2 7,185.9 um2 7,163.5 um2
============================== =========== =========== =========== =========

Run 48 is release 3.4's layout of the derivative; its picture is above and
its sign-off figures are in ``runs/release_3.4.rst``.
