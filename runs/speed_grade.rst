Release 3.0: the 1200 MHz speed grade
=====================================

Release 3.0 runs ``clk_core`` at 833.33 ps with the stream budgets at 375 ps.
The budget on release 2.0's layout (``runs/worst_paths.rst``, section Budget
at 1200 MHz) showed two classes short: the filter's products and tree
(-75.0 and -56.5 ps) and the NCO's phase add (-35.1 ps). The RTL changes for
both are in the plan (section Speed grade of release 3.0). This record
follows the runs from release 2.0's RTL at the new period to the layout of
release 3.0, flow run 35.

Runs
----

Every run is ``make finish`` with 8 threads, then a whole sign-off where the
run reached the GDS (``runs/runs.csv``).

==== ===================================== =============================================================
Run  Commit                                What it decided
==== ===================================== =============================================================
28   ddb43d1, release 2.0's RTL at 1200    The flow alone meets 833.33 ps on release 2.0's RTL, with
     MHz                                   +16.7 ps at sign-off; the filter products are the worst
                                           paths, and static IR drop reads 2.40%
29   017656e, NCO and power grid           Stopped at global route, one M4 edge one track short
30   017656e and the filter candidate      +61.3 ps, 6,840 um2, IR 1.69%: the grade closes with margin
31   f758ef0, release 3.0's outline        Stopped at global route, one M4 edge one track short
32   as 31, placement density 0.55         Stopped at global route, two edges short
33   812b238, M4 reserve 15%               Routed; sign-off failed slew on 87 scan-enable pins (322 ps)
34   bdfa294, ECO slews 3% under the limit The ECO found 8 nets but not the scan enable; slew unchanged
35   52d595c, ECO with scan_en free        Release 3.0's layout: every check passes but the testbench's
                                           open readout run and the checks that need it
==== ===================================== =============================================================

Runs 28 and 30 were built in a second work tree from the commits named, run
30 with the filter of that day's working tree, which differs from commit
f758ef0 only in the fourth stage's carry select.

Before and after
----------------

Figures of the record sign-off of each run (``signoff run signoff/sfg.toml``,
``--record`` for run 35), the flow's own cell figures for SLVT and hold
buffers, and release 2.0's (flow run 27) at 941.18 ps.

================================== ============== ============== ============== ==============
Figure                             2.0 (run 27)   2.0 RTL at     Filter trial   Release 3.0
                                   941.18 ps      833 (run 28)   (run 30)       (run 35)
================================== ============== ============== ============== ==============
Setup WNS, func SS                 +32.9 ps       +16.7 ps       +61.3 ps       +35.9 ps
Setup TNS, func SS                 0              0              0              0
Setup WNS, func TT and FF          +191, +250 ps  +138, +198 ps  +156, +206 ps  +163, +219 ps
Hold WNS, FF and SS                +13.6, +36.8   +13.9, +34.2   +13.8, +36.6   +13.7, +38.0
Shift setup, SS                    +2.90 ns       +2.87 ns       +2.85 ns       +3.00 ns
Cells after synthesis              37,779         37,495         33,957         34,003
Placed cells                       46,799         46,252         42,659         42,865
Cell area                          7,159.7 um2    7,130.9 um2    6,839.9 um2    6,830.6 um2
Hold buffers, flow's count         3.62%          2.24%          2.59%          2.78%
SLVT cells, flow's count           9.0%           13.5%          16.0%          1.7%
Logic power (goal 27.7 mW)         20.17 mW       22.78 mW       21.14 mW       20.43 mW
 sequential                        8.81 mW        9.82 mW        9.46 mW        9.39 mW
 clock tree                        4.10 mW        4.69 mW        4.38 mW        4.51 mW
 combinational                     7.27 mW        8.28 mW        7.30 mW        6.53 mW
Power, workload run                156.6 mW       166.6 mW       165.0 mW       164.3 mW
Die                                60,059 um2     60,059 um2     60,059 um2     59,457 um2
Static IR drop, VDD and VSS        2.27%, 1.58%   2.40%, 1.67%   1.54%, 1.69%   1.63%, 1.32%
Global route overflow              0              0              0              0
Router violations, DRC markers     0, 0           0, 0           0, 0           0, 0
Filter throughput                  1062.5         1200.0         1200.0         1200.0
================================== ============== ============== ============== ==============

Worst setup slack of each class at SS in ``func``: release 2.0's layout
budgeted at 833.33 ps (``runs/worst_paths.rst``, section Budget at 1200 MHz)
against release 3.0's sign-off (``make worst-paths`` on run 35):

=================================== ===================== ==================
Class                               Release 2.0 at 833.3  Release 3.0
                                    ps (budget, run 27)   (run 35)
=================================== ===================== ==================
Filter stages                       -75.0 ps              +50.0 ps
NCO and loop                        -35.1 ps              +35.9 ps
Crossings                           +15.1 ps              +268.1 ps
Stream port registers               +16.6 ps              +53.6 ps
Line-store writer                   +32.7 ps              +75.0 ps
Readout fetch side                  +43.7 ps              +113.7 ps
Window shift registers              +69.9 ps              +105.9 ps
Line-store controls                 +75.8 ps              +119.7 ps
Read from the select registers      +86.2 ps              +130.7 ps
Packer                              +109.6 ps             +198.0 ps
Read from the macros                +140.2 ps             +164.5 ps
Macro inputs                        +241.3 ps             +188.9 ps
=================================== ===================== ==================

The budget column keeps release 2.0's cells, which the flow then sized for
941.18 ps, so every class but the macro inputs gains in release 3.0 from the
flow's sizing at 833.33 ps as well as from the RTL. The macro inputs lose
52 ps, since the macro clocks' advance is the same in nanoseconds and the
period is shorter.

The worst setup path of run 28 is a filter product
(``u_window.ls1_taps[1][6]`` to ``u_filter.high_product[0][5][14]``),
+16.7 ps. With the new filter the worst paths move to the PI loop: run 30's
is the integrator's add (``u_timing.i_term[0]`` to ``u_timing.integ[8]``,
+61.3 ps) and run 35's the correction sum (``u_timing.p_term[0]`` to
``u_timing.corr[14]``, +35.9 ps). The specification allows eight core cycles
for a new increment, so these paths could take another register if a later
grade needs it. The worst path of each class on release 3.0 is in
``runs/worst_paths.rst``.

Release 3.0's logic power at 1200 MHz is within 0.3 mW of release 2.0's at
1062.5 MHz. The new filter's 1,356 pipeline flops replace 1,551, and its
tree has no multiplier carry chains, so the sequential and combinational
parts fall while the clock tree's share grows with the clock. The cell area
is 329 um2 below release 2.0's, against the 350 um2 of headroom that the
7,700 um2 goal allowed for the grade. Run 35 ends with 709 SLVT cells
(1,376 after synthesis) and run 30 with 6,766 (632 after synthesis): the
flow's timing repairs swap thousands of cells between flavours in both
directions, and why they ended so far apart was not followed.

Release 2.0's RTL also closes at 833.33 ps (run 28), since the layout flow
sizes and swaps cells on the filter's paths, but with 16.7 ps, 570 um2 more
cells and 2.4 mW more logic power than release 3.0.

Static IR drop
--------------

Release 2.0 read 2.27% on VDD, worst at ``u_pp1``, and release 2.0's RTL at
1200 MHz read 2.40% (run 28). The cause was the grid, not the current: each
ping-pong macro draws 6.1 mW in both releases, and the cells near ``u_pp1``
drew less in release 2.0 than in release 1.1. The M8 straps stood 0.91 um
from every other VDD M6 strap, under wide M8's 1.0 um spacing, so the grid
generator dropped 240 of VDD's M6 to M9 via stacks, and VDD had 228 stacks
against VSS's 520. Release 2.0's smaller die moved the ping-pong column
3.9 um west against the straps, and ``u_pp1`` lost the nearby stack that
release 1.1 had. The M8 straps are now centred between the M6 pairs
(``flow/pdn.tcl``), VDD has 468 stacks, and the grid generator reports no
failed via. On release 2.0's layout with a scaled current, an OpenROAD
estimate gave 1.64% VDD at 1200 MHz instead of 2.57%. The sign-off reads
1.63% VDD and 1.32% VSS on release 3.0 (run 35), 0.87 points under the
2.5% limit, about 35% margin on the drop. The worst points are now at
``u_pp3`` (VDD) and ``u_pp2`` (VSS).

Global route on release 3.0's outline
-------------------------------------

Release 3.0's outline is 1.4 um narrower and 1.1 um lower than release
2.0's. On it, global route left one M4 edge one track short (run 31): a
cluster of APB shadow coefficients and filter bank registers at
(66.7, 109.4) um, capacity 21 against 22 wanted, with 20% of M4 reserved for
the detailed router. A placement density of 0.55 instead of 0.60 moved the
shortage to two edges over the filter (run 32), so that change was
dropped. Run 33 reserves 15% of M4 instead, routes with no overflow, and
detailed routing ends with no violation. M4 is 21% used over the die.

Slew of the scan enable
-----------------------

The record sign-off of run 33 failed ``electrical``: 87 pins of the scan
enable's net at 322 ps against the limit of 320 ps at SS, in both modes::

    fail slew/func/SS: 87 pins over; worst load_slew5303/A 0.322 ns (at most 0.32),
      u_window.tap_last_group$_DFF_P_/SE 0.322 ns (at most 0.32)

The post-route ECO stage had read no slew violation. A margin of 3% under
the limit (run 34) found 8 other nets and left these, because both modes
hold ``scan_en`` constant by case analysis and the timer gives a constant
net no slew. The ECO stage now lifts the case analysis while it counts and
repairs slews (run 35): it found 96 pins over 310.4 ps, added 2 buffers,
resized 5 cells and rerouted 11 nets with no router violation, and the
sign-off's ``electrical`` passed. Setup and hold did not move.

Locked testbench at 1200 MHz
----------------------------

Every run of the locked testbench passes at 833.33 ps but ``+test=readout``,
on release 2.0's RTL (run 28) as on release 3.0's::

    BENCH FAIL late subframe: COUNTS field 1 is 4, expected 5 (+0) (at 109973.110 ns),
      after: [109967000] fetch of subframe 9 (index 1) dropped, next token index 2

The testbench waits until no event has been counted for its settle time,
then reads ``COUNTS``. At 833.33 ps the fetch of subframe 9 is dropped after
that wait ended and before the read completed: the fetch side counted it at
109,969 ns (a probe bound to the drop counter), and the count reached the
register file's synchronizer too late for a read 4 ns later. The two-flop
crossing into ``clk_apb`` takes 20 to 30 ns. The design's count is right: it
read 5 once the crossing was done. The same run fails at every period tried
from 0.830 to 0.90 ns but 0.834 ns, and passes at 0.941176 ns, where the read
came 25 ns after the drop and an earlier expectation of the testbench was one
short, so the two cancelled.

The testbench is locked, so the run stays open in ``signoff/pending``, with
``coverage``, ``mutants`` and the two netlist runs of ``gatesim``, which run
only when every run passes. In a scratch copy whose status check repeats the
read when an event was counted during it, ``+test=readout`` passes at 0.8333,
0.90 and 0.941176 ns, and the sign-off's ``bench``, ``coverage`` and
``mutants`` on release 3.0's RTL (``--only bench,coverage,mutants`` on that
copy, commit f758ef0) gave:

========================= ================= ==============
Figure                    Limit             Scratch copy
========================= ================= ==============
Bench runs                all pass          18 of 18
Lines, branches           90%               100%, 100%
Mutants, all              26 of 30          28 of 30 (27 by the locked bench alone)
Mutants, control          14 of 20          19 of 20
========================= ================= ==============

The survivors were ``u_readout.u_mirror.u_handover_sync1``'s first stage
inverted, and an inverted clock at a ping-pong macro's write clock pin. These
figures are not the sign-off of release 3.0, since the testbench they ran is
not the locked one.

What failed or was not checked
------------------------------

* Release 3.0 was not signed off on these runs: the sign-off of run 35 is
  SIGNOFF OPEN, with the locked testbench's readout run and the checks that
  need it open. Once the testbench repeated its status read, the same layout
  was signed off at commit e0ef4af (``runs/release_3.0.rst``).
* The mutant and coverage figures above come from a changed copy of the
  testbench, not from the sign-off.
* Runs 29, 31 and 32 stopped at global route, by the flow's rule that
  detailed routing starts only without overflow.
* Why runs 30 and 35 end with such different SLVT shares was not followed
  here; release 3.1's record follows it (``runs/spares.rst``).
* Every figure through the SRAM macros rests on their typical views with a
  10% derate.
