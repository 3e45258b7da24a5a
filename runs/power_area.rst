Release 2.0: logic power and cell area
======================================

Release 2.0 gates the clocks of the registers that load in few cycles and
uses the platform's full cell set, fractional drives included, on the RTL
of release 1.1 (rounding half to even). The goals in ``signoff/sfg.toml``
are 24.5 mW of logic power (``power_mw - macro_power_mw`` on the workload
run), 7,350 um2 of cell area, and the die of the new outline. The
specification's own targets stay as they were.

Synthesis
---------

``make synth`` with the settings named, cell figures of the netlist from
``scripts/netlist_figures.py`` (macros, taps and fill left out):

=================================== ======== ============ ======== ==========
Build                               Cells    Cell area    Joined   Slack
                                             (um2)        inputs   estimate
=================================== ======== ============ ======== ==========
Release 1.1 RTL, fractional barred  40,613   6,397.5      6,998    3 ps
Release 1.1 RTL, full cell set      38,880   5,794.9      654      1 ps
Gated RTL, fractional barred        36,253   5,972.1      3,663    6 ps
Gated RTL, full cell set            37,779   5,598.2      296      8 ps
=================================== ======== ============ ======== ==========

The RTL of release 1.1 is commit 135d3ec; the gated RTL is commit 63adfa8
(the last row's netlist, at commit 1971611, differs from it only in register
names). The gates take the enable multiplexers out of about 3,800 flops,
and the full cell set saves another 374 um2 (6.3%) on the gated RTL. Release
2.0 is synthesized with the full cell set.

The layout flow's hold repair already used ``HB1xp67`` and ``HB2xp67`` in
release 1.1 (2,364 of its cells), since the router's own repair does not
read the bar; every other fractional-drive cell is new in release 2.0, which
places 22,900 of them.

Layout runs
-----------

========================== ============================= =============================
Figure                     Flow run 26                   Flow run 27 (commit 1971611)
========================== ============================= =============================
Scan chains                by location only              a clock gate's flops together
Cells (flow count, no      52,135                        46,398
ties)
Cell area, flow count      7,482.0 um2                   7,142.2 um2
Hold buffers (flow)        8,938, 531.1 um2 (7.10%)      3,013, 179.3 um2 (2.51%)
SLVT                       7.8%                          9.0%
clk_core insertion, skew   306.8 ps, 34.6 ps             284.4 ps, 29.8 ps
Global route overflow      0 edges                       0 edges
Router violations          0                             0
Setup, hold (flow's final  met; hold +38.5 SS, +14.0 FF  met; hold +37.0 SS, +13.7 FF
report)
========================== ============================= =============================

Global routing on the new outline, whose band between the macro rows is
3 um lower and whose west zone is 4 um narrower, overflowed on no edge, with
the macro channels under soft blockages as before. Run 26 took the gated netlist (register arrays then written from generate
blocks; the same logic) with the full cell set to GDS. The router converged
to 0 violations, so the fractional-drive cells route and have pin access on
this layout; no cell had to be barred again. Its hold buffers were 7.1% of
the cell area and its cell area 7,482 um2, over the goal. Most of the hold
buffers sat on scan inputs: 1,097 on the banks' flops, 916 on the packer's
store and 1,064 on the APB shadow coefficients, each on a shift path from a
flop of one gate's branch to a flop of another branch, since the chains were
stitched by location alone. Run 27 stitches the chains so that the flops of
one clock gate follow each other; the hold buffers fell to a third with the
same netlist, and the cell area came under the goal.

Sign-off of flow run 27
-----------------------

``signoff run signoff/sfg.toml`` on the layout of commit 1971611, before the
views were written for it: every check passed but ``record``, whose figures
moved with the new layout and are written at the release. ``make pd-checks``
passed on the same layout.

=================================== ====================== ======================
Figure                              Release 1.1 (run 25)   Release 2.0 (run 27)
=================================== ====================== ======================
Power, workload run                 164.87 mW              156.60 mW
Macros (``macro_power_mw``)         136.45 mW              136.43 mW
Logic power (goal at most 24.5)     28.42 mW               20.17 mW
Sequential                          13.42 mW               8.81 mW
Clock tree                          5.55 mW                4.10 mW
Combinational                       9.44 mW                7.27 mW
Cell area (goal at most 7,350)      7,984.4 um2            7,159.7 um2
Placed cells (ties included)        50,069                 46,799
Cells with joined inputs            6,858                  290
Die                                 282.69 x 218.70 um,    278.748 x 215.460 um,
                                    61,824 um2             60,059 um2
Setup, func SS                      +68.1 ps               +32.9 ps
Hold, FF and SS                     +14.0 ps, +35.8 ps     +13.6 ps, +36.8 ps
Hold buffers (``check-cells``)      3.80%                  3.62%
SLVT (``check-cells``)              11.7%                  8.9%
clk_core insertion, skew (SS)       274.0 ps, 21.5 ps      271.8 ps, 28.1 ps
Static IR drop, VDD and VSS         1.83%, 1.75%           2.27%, 1.58%
Router violations                   0                      0
DRC, default draw                   0 markers              0 markers
=================================== ====================== ======================

The worst setup path of release 2.0 is a filter product stage, as before.
At TT and FF the worst setup is ``fbr_valid`` into the enable of a fetch
slot's gate (+191 ps at TT), the port-started enable that the plan budgets.

Each gate's enable share is the probability of its ``ENA`` pin in the
workload's activity:

=============================================== ====== =============== ============
Gates                                           Count  Enable share    Estimate
=============================================== ====== =============== ============
Coefficient banks (core reset or frame load)    12     0.058           0.0001
Packer store slots                              32     0.020           0.02
Packer skid                                     1      0.000           under 0.01
Fetch slots                                     2      0.025           0.1
Writer entries                                  1      0.163           0.17
Writer live word                                1      0.163           0.17
Loop settings (core reset or loop load)         1      0.058           0
Sample and phase                                1      0.019           0.02
P and I terms                                   1      0.018           0.02
=============================================== ====== =============== ============

The banks and loop settings open for the core reset, which the workload run
holds for 5.8% of its time; ``fbo_ready`` never falls in the workload, so
the skid never loads. ``scripts/flop_groups.py`` on the sign-off shows the
flops of all 12 banks clocked in 5.8% of core cycles, the packer's store in
2.0% and the fetch slots in 2.5%, and the flop power of all flops down from
13.1 mW to 8.5 mW. The fetch slots' new load condition also stills their
followers: ``west_pixels`` and ``east_pixels`` change in 2.5% of cycles
instead of 31.5%, and their flop power fell from 0.51 to 0.31 mW.

The IR drop on VDD rose from 1.83% to 2.27% (limit 2.5%), worst at the
ping-pong macro ``u_pp1``, whose column stands 21.3 um from the east edge
as in release 1.1. The cause was not followed up.

What the power figure counts: the sign-off's power check at TT on the
activity of the workload run, without glitches, with each macro at its
Liberty power plus the specification's 4 mW or 1.5 mW.
