Spare cells of release 3.1
==========================

Flow runs 36 to 42 in ``runs.csv``. Release 3.1 is release 3.0 with 50
spare cell groups in the base layers (plan, section Spare cells). The RTL,
outline, constraints and limits are release 3.0's.

Where the spares went
---------------------

``flow/spare_cells.tcl`` runs after scan stitching on the globally placed
design. Flow run 42 gives these reaches, from its place log::

    spare_cells: every register of u_apb within 19.6 um of a group
    spare_cells: every register of u_filter within 22.6 um of a group
    spare_cells: every register of u_ls2 within 86.4 um of a group
    spare_cells: every register of u_lsw within 11.8 um of a group
    spare_cells: every register of u_readout within 40.6 um of a group
    spare_cells: every register of u_timing within 13.1 um of a group
    spare_cells: 50 groups, 700 cells, 60.51 um2

.. image:: spares.png
   :width: 480
   :alt: Spare cell groups of flow run 42 over the macros

The picture is the flow's ``build/flow/spares.png`` of flow run 42, with
the spare cells highlighted and the other standard cells hidden. The groups
sit in the west zone (writer, packer, register file) and along the band
between the macro rows (window, filter, line-store controls), with a few by
the ping-pong column and the timing generator in the southeast. The list of
groups with their boxes and clocks is ``views/spare_groups.csv``.

Global route
------------

The first three placements of the groups each stopped at global route with
one or two edges one track short, each time in another place:

==== ========================================= ========================== ===============
Run  Site of each group                        Overflow                   Where
==== ========================================= ========================== ===============
36   Farthest register first (k-centre)        1 edge, M2                 (66.7, 107.7)
37   k-means, moved to the emptiest 5 um bin   2 edges, M4                (66.7, 107.7)
38   k-means, register in the emptiest free    1 edge, M3                 (255.9, 77.5)
     bin within 10 um of the mean
39   as 38, 20% of M3 reserved                 none
==== ========================================= ========================== ===============

The spot at (66.7, 107.7) lies among the register file's shadow
coefficients and the filter's banks, the densest part of the band, where
release 3.0's notes had already seen M4 edges one track short. Run 36 put
the group of two writer registers 4 um from it, and run 37 moved three
groups onto the same bin centres nearby. Run 38 keeps one group to a bin and
takes the emptiest bin near each cluster, and its one short edge moved to
M3 beside the ping-pong macros. The global route had reserved 25% of M3
against 20% on M2 and M6 and 15% on M4; with 20% on M3 too, run 39 routed
with no overflow. The detailed router closed one-track shortfalls of this
kind in release 3.0's runs.

Macro channels and the ECO
--------------------------

Run 39 met every timing target, but a stricter floorplan check then found
one group, ``spare_ls1_1``, in the channel between a line-store pair. The
channel is 12 um wide, so its middle lies 6 um from both macros and the
3 um clearance let it through::

    check_floorplan: FAIL spare places: 0 unplaced and 14 in the keep-out or a macro channel, such as spare_ls1_1_aoi21_0

The flow now keeps groups 3 um clear of the channels' soft placement
blockages as well, and the group moved to the free corner between the
ping-pong column and the keep-out (run 42).

In run 42 the detailed route ended with two end-of-line faults on M2 at
``_56485_``, an OAI31 cell that abutted the flop ``u_apb.miss_last[4]``.
Routing the nets there again, with and without the flop's nets, left the
same two faults each time. The post-route ECO now moves the logic cells
beside a fault that the route left, with a free site on each side, and
routes their nets again::

    eco: the route left 2 violations, 1 logic cells beside them to move
    eco: round 1 touched 14 cells and routed 23 nets again, 0 router violations

A metal-only change
-------------------

The review found that the normal post-route ECO stage would repair, move
and refill cells around a patch, which a metal-only change must not do
(*Saddleback-SFG design review*, S7). ``make metal-eco`` sources a patch on
the final database, routes only the nets whose pins changed and keeps every
cell and the fill. The demonstration patch ``tests/cases/metal_eco_demo.tcl``
puts the two inverters of ``spare_packer_3`` in series into the D net of
``u_packer.out_valid``, which keeps the function::

    make metal-eco METAL_ECO_PATCH=tests/cases/metal_eco_demo.tcl METAL_ECO_DIR=...
    metal_eco: 4 nets routed again, 163136 cells before and 163136 after, 0 router violations

It took 14 s. The sign-off's ``frozen`` check then compared the patched DEF
with run 42's final DEF, from a scratch copy of ``signoff/sfg.toml`` with
``files.def`` pointed at the patched DEF and a ``[frozen]`` table
(``keep = ["base_layers", "pins", "outline", "clock_tree"]``)::

    PASS  frozen       4 of 4 items passed, 104 s
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4

The patched layout was not timed or signed off further; it is a
demonstration, not a release.

Cost and timing against release 3.0
-----------------------------------

Figures of the record sign-off of each layout (``make signoff``; release
3.0 at commit e0ef4af, release 3.1 on flow run 42) and ``make pd-checks``.
The spares' own power is the sum over ``spare_*`` in the sign-off's power
table (``power/instances.tsv``).

================================== ================== ==================
Figure                             Release 3.0        Release 3.1
                                   (run 35)           (run 42)
================================== ================== ==================
Setup WNS, func SS                 +35.9 ps           +27.8 ps
Setup WNS, func TT and FF          +162.5, +219.0 ps  +156.9, +208.5 ps
Hold WNS, FF and SS                +13.7, +38.0 ps    +13.8, +37.8 ps
Shift setup, SS                    +3.00 ns           +3.00 ns
Placed cells (ties included)       42,865             43,985 (700 spare)
Cell area                          6,830.6 um2        6,925.3 um2
Spare cells' area                  none               60.5 um2 (0.87%)
Hold buffers (check-cells)         3.85%              4.13%
SLVT cells                         1.7%               4.3%
Final utilization of the core      53.5%              53.7%
Logic power (goal 27.7 mW)         20.43 mW           20.89 mW
 sequential                        9.39 mW            9.42 mW
 clock tree                        4.51 mW            4.83 mW
 combinational                     6.53 mW            6.64 mW
 the spare cells themselves        none               0.062 mW, of it
                                                      0.2 uW leakage
Leakage, all cells and macros      2.619 mW           2.622 mW
Power, workload run                164.3 mW           164.7 mW
clk_core insertion, SS             266.9 ps           273.2 ps
Skew outside the schedule, SS, FF  20.4, 23.1 ps      28.6, 20.9 ps
Static IR drop, VDD and VSS        1.63%, 1.32%       1.63%, 1.32%
Global route overflow              0                  0
================================== ================== ==================

The spare cells cost 60.5 um2 and 0.46 mW of logic power, of which the
spare flops' clock pins and the three leaf buffers that the tree added for
them take most: the clock tree's share rose by 0.32 mW. Their gates draw
only leakage, 0.2 uW at the typical corner. The worst setup path stayed in
the PI loop (``u_timing.p_term[0]`` to ``u_timing.corr[26]``, +27.8 ps,
against ``corr[14]`` at +35.9 ps in release 3.0), which no group touches:
the placement of the loop moved when the groups were added. The hold path
at FF moved from the window's scan chain to the writer's (+13.8 ps against
+13.7 ps).

SLVT share of runs 30 and 35
----------------------------

Release 3.0's record left open why the filter trial (run 30) ended with
16.0% SLVT cells and release 3.0 (run 35) with 1.7%. Run 30's filter was
never committed, so its logs cannot be rebuilt. Run 40 rebuilds run 29
(commit 017656e, release 2.0's filter at 833.33 ps, the old outline) and
gives its figures exactly (16.6% SLVT, 7,082.5 um2 at global route). Run 41
is the same commit with release 3.0's filter. The repair logs of the clock
tree stage and global route show where the cells change flavour:

========================== =================== =================== =================== ===================
Repair after the tree      Run 40 (2.0 filter) Run 41 (3.0 filter) Run 39 (3.1)        Run 42 (3.1)
========================== =================== =================== =================== ===================
Failing ends at the start  157, -241.7 ps      38, -983.9 ps       21, -168.7 ps       29, -139.4 ps
Setup passes               1                   1                   1                   5
Flavour swaps              9,326               5,741               3,909               18,598
Failing ends at the end    317, -72.7 ps       0                   3, -47.9 ps         0
SLVT after the tree        3,204 (7.3%)        1,162 (2.9%)        795 (2.0%)          2,366 (5.8%)
Swaps at global route      5,539               1,453               1,114               1,147
SLVT at global route       7,446 (16.6%)       1,351 (3.3%)        710 (1.7%)          1,875 (4.5%)
========================== =================== =================== =================== ===================

The repair swaps flavours in both directions, thousands of cells in every
pass, and the SLVT share that it leaves follows the setup deficit that it
meets after the tree. With release 2.0's filter at 833.33 ps, 317 ends still
fail by up to 73 ps after the tree stage, and global route's repair then
swaps 5,539 more cells, mostly to SLVT, to close them. With release 3.0's
filter on the same commit and outline, the tree stage's repair closes every
end, and the share stays near synthesis's (1,376 SLVT cells). The outline
and the power grid are therefore not the cause. Run 30's filter differed
from release 3.0's only in its fourth stage's carry select, and its
synthesis gave 632 SLVT cells against 1,376. Its 16.0% fits a filter that
still failed after the tree as release 2.0's did, but this is an inference
from the runs above, not from run 30's own logs.

In the release 3.1 runs the worst end is ``scan_out[11]``, a scan port that
the functional constraints hold to half a period. In run 42 hold repair
broke setup there again, so the stage ran five setup passes, and each pass
sized the whole design and swapped thousands of flavours. That is why run
42 ends at 4.3% SLVT against 1.7% for run 39, with the same RTL and
spares.

The blind spot after a core reset
---------------------------------

The extra testbench's ``reset_loop`` run (commit cbca3f1) ends a core reset
with an actuator sample at each stage of its crossing and turns the loop on
2 to 5 core cycles after the exit (plan, section Reset timing). Release
3.0's RTL passes it at 0.833333 and 0.941176 ns in Verilator (33 of 33
steps, 8 to 9 s) and in the simulator. Planted by hand in scratch copies of
``rtl/timing_gen.sv``, a sample synchronizer whose reference flop a core
reset clears fails it in both simulators::

    BENCH FAIL position 4 (dropped), offset 0: token 1 not shown by 431561.0 ns, due 431290.2 to 431356.9 ns

So does a reference held still through the reset (position 4, offsets 0
and 1) and ``LOOP_EN`` no longer holding the loop's terms at 0 (the loop-off
step). An integrator that a core reset does not clear passes: the same reset
clears ``LOOP_EN``, which clears the integrator long before the reset ends,
so no port can show it. The RTL did not change for release 3.1.

Not checked
-----------

* The spare cells' own function: their inputs are tied and outputs open, so
  no simulation or proof exercises them. The metal-only stage was run once,
  with a patch that keeps the function (two inverters in series).
* The review's estimates of a change's timing rest on wires estimated from
  placement for nine of its thirteen fixes; four were routed and extracted.
* The clustering's outliers (review S9) were not mended, so five groups
  serve fewer than 20 registers.
* Run 30's own repair logs could not be rebuilt (its filter was never
  committed).
