ECO 1: round half to even
=========================

Runs 24 and 25 in ``runs.csv``. The layout of release 1.0 was changed by a
functional ECO on its routed database (``make eco1``, ``eco/eco1.mk``), and the
result is release 1.1.

The change
----------

The filter's result goes from round half up to round half to even. Round
half up sends every tie upward, so sums that land exactly on half an LSB
(flat fields, symmetric kernels) give a mean bias of up to half an LSB. The
specification's arithmetic is now::

   q      = floor(sum / 1024)
   result = q + 1 when sum mod 1024 > 512, or when sum mod 1024 = 512 and q is odd; else q
   result limited to 0 .. 1023

The RTL adds the rounding half (512) in its offset constant, so the total
that the filter's final adder forms is sum + 512. A tie is a total whose
bits 9 to 0 are all 0, and round half up then gives bit 10 of the total as
the LSB. On a tie q + 1 is odd exactly when q is even, so clearing that LSB
on a tie gives q + 1 for odd q and q for even q, which is the rule above.
The limits stay as they were: a total at or above 1024 x 1024 still gives
1023 (a cleared LSB there would give at least 1023 too), and a negative
total still gives 0. A script compared the RTL's formula with the
specification's over all sums from -5,000 to 5,000, from 1023 x 1024 - 3,000
to 1024 x 1024 + 3,000 and 200,000 random 25-bit sums, with no difference.

The patch ``eco/rounding.patch`` holds the RTL (``rtl/filter.sv``: the tie
detect and the LSB gate), the model and its tests, the two generated cases
whose outputs hold a tie (``frame_16x8_n12_out.hex`` and ``_mir.hex``, one
word each), the specification's arithmetic (*Saddleback-SFG interface*,
filter arithmetic), the bench's reference, the front unit test's reference,
the plan's run table and a new bench run, ``+test=rounding``. ``make
eco1-src`` copies the sources to ``build/eco1/src``, applies the patch and
points the copy's ``design.json`` into it. The main tree keeps the RTL,
scripts and layout flow of release 1.0.

Tests first
-----------

The ``rounding`` run filters two 64 x 10 frames with a commit between them.
Each colour of each phase bank gets a centre coefficient of 512, 1535, 1536
or 513, and pixels are solved so that every kind of tie below appears in
every phase and colour, beside sums one off the tie. The run fails if a kind
is missing for any phase and colour. In Verilator, over both frames:

========================= ======= ====================
Tie                       Count   Phases 0, 1, 2, 3
========================= ======= ====================
q at most -2, even        118     31, 33, 23, 31
q at most -3, odd         91      19, 14, 33, 25
q = -1                    24      6 each
q = 0                     24      6 each
q odd, 1 to 1021          200     43, 54, 49, 54
q even, 2 to 1020         186     48, 44, 37, 57
q = 1022                  48      12 each
q = 1023                  48      12 each
q at least 1024, even     99      29, 32, 20, 18
q at least 1025, odd      97      28, 26, 24, 19
========================= ======= ====================

With the patched model and bench on the release's ``rtl/filter.sv``, the run
failed at its first beats, as it must::

   BENCH FAIL frame 0 beat 0 (row 0 group 0): got sub 0 sof 1 eol 0 data 00fca76ffb3effc00ae1fcd96d3ffca1,
     expected sub 0 sof 1 eol 0 data 00fca76ffb3effc00ae1fcd96d3ffca0 (at 2723.639 ns)
   BENCH FAIL frame 0 beat 2 (row 0 group 1): got ... 3ffffcc3, expected ... 3ffffcc2 (at 2731.168 ns)
   FATAL: tb/sfg_tb.sv:108: BENCH FAIL too many failures

With the failure limit lifted in a scratch copy, 194 beats failed. Eight of
the eleven older runs fail on the release RTL too, since their random
coefficients meet ties. The model's tests (65) pass on the new model, and 12
of them fail on the old one. Two scratch copies of the bench showed the
run's own checks failing: one without its q = 1022 slots ("no tie with q =
1022 in phase 0, colour 0") and one whose pixels could not reach q = 1022.

The ECO on the routed database
------------------------------

``make eco1`` copies the release's routed database (``5_3_fillcell.odb``,
which the release's own ECO stage and finish read) into ``build/eco1/flow``
and runs the ECO stage of ``flow/eco.mk`` there, with ``eco/eco1.tcl`` in its
patch hook, and then finish and GDS. Nothing is synthesized or placed anew.
The synthesis of the patched RTL (``build/eco1/synth/sfg.v``) serves only
the sign-off's comparison.

Synthesis kept no sum bits below bit 10 of the total, since the release
never read them, so there is no net of the total's bits 9 to 0 to detect
zero on. The script detects the tie from the final adder's two rows
instead, the registers ``partial_sum`` and ``partial_carry``: a + b is 0
modulo 1024 exactly when, for every bit i from 0 to 9, bit i of a XOR b
equals bit i - 1 of a OR b (bit -1 counting as 0). This needs no carry. A
script checked it against a + b for all 1024 values of a and every third b.
The flops give both rows inverted, which leaves a XOR b as it is and turns
a OR b into a NAND. For each colour the script adds:

================================= ===== =========================================
Gate                              Cells Inputs
================================= ===== =========================================
``XOR2x1`` (bit i of a XOR b)     10    the two rows' bit i
``NAND2x1`` (bit i of a OR b)     9     the two rows' bit i, i from 0 to 8
``XOR2x1`` (mismatch of bit i)    9     a XOR b of bit i, a OR b of bit i - 1
``OR5x1``                         2     the ten mismatches
``OA21x2`` (the LSB gate)         1     both ORs, and bit 10 of the total
================================= ===== =========================================

The script finds each colour's ``px_data`` LSB flop and the gate in front of
it (an ``OA21x2`` that also takes the saturation terms), and takes the input
whose driver reads bit 10 of both rows, which is bit 10 of the total. It
moves that input to the new ``OA21x2``, so the flop's gate sees bit 10 only
when the fraction is not 0. It places the 31 cells on the LSB flop, and the
stage's detailed placement then legalizes them with every release cell
locked. They landed within about 5 x 3 um of the flop:

========= ===================== ================== ============
Colour    LSB flop              New cells (um)     Window
========= ===================== ================== ============
0         ``px_data[0]``        x 34.3 to 39.4,    3 6, 4 6
                                y 64.0 to 67.2
1         ``px_data[10]``       x 38.0 to 42.3,    3 13, 4 13,
                                y 138.2 to 141.2   3 14, 4 14
2         ``px_data[20]``       x 148.9 to 153.8,  15 11
                                y 113.1 to 116.4
========= ===================== ================== ============

The stage then ran its repair with the clock trees held, destroyed the wires
of the touched nets (the 60 row outputs that gained loads, the 3 bit-10
nets and the 93 new nets), routed them incrementally with no router
violation, put the fillers back and extracted again. Its report::

   before 0 setup and 0 hold endpoints fail, 0 slew, 0 capacitance and 0 fanout limits broken
   round 1 sources eco/eco1.tcl
   round 1 touched 96 cells and routed 156 nets again, 0 router violations
   round 1 slow setup slack 67.95 tns 0.00, hold slack 35.75 tns 0.00
   round 1 fast setup slack 275.31 tns 0.00, hold slack 13.97 tns 0.00
   1 rounds: 93 cells added, 0 resized, 0 moved and 0 removed, 3 more connected anew

In run 24 the stage's hold repair ran at a margin of 0, which also pads
hold ends that pass narrowly. It put one buffer on an input of the line
store macro ``u_ls1.u_ram1``, near the die's top edge and far from the
change, where hold had 19 ps of slack. Run 25 sets the level's hold margin
just under 0 (``ECO1_HOLD_MARGIN`` in ``eco/eco1.mk``), so that only failing
ends are repaired, and the ECO holds the 93 gates alone.

The block has no spare cells, so this ECO changes the base layers. The 93
cells bring their own diffusion, gate and M1 shapes, and the fillers around
them were placed again. The routing changed on these layers, counted over
the 169 nets whose wires differ from the release's
(``scripts/changed_windows.py``):

========= ===== ===== ===== ===== ===== ===== =====
Layer     M1    M2    M3    M4    M5    M6    M7
========= ===== ===== ===== ===== ===== ===== =====
Nets      159   169   166   98    41    24    7
========= ===== ===== ===== ===== ===== ===== =====

The vias V1 to V6 changed on the same nets as the layer above them. The
stage routed 156 nets, and the router moved 13 more neighbours.

Proof
-----

The final netlist of the ECO was proved equal to the patched RTL with the
project's equivalence proof (``make eco1-equiv``), and the same proof on the
release's final netlist fails (``make eco1-equiv-case``). The commands and
their last lines are in ``tools/README.rst``. The sign-off's ``equiv`` (final
netlist against the patched RTL's synthesis) and ``rtl`` checks passed as
well.

Sign-off
--------

``signoff/sfg_eco1.toml`` (name ``sfg-eco1``) includes the settings that both
levels share (``signoff/sfg.common.toml``, which includes the locked limits),
points the design at ``build/eco1/src/design.json`` and ``files.synth`` at
the patched RTL's synthesis, and holds the ECO to the release's routed
database with a ``[frozen]`` table whose start is ``build/flow/route.def``
and which keeps ports, pins, pin order, outline, clock tree and placement.
Its placement item passed with no change reported, so the fillers that
gave way needed no exception.

Its goals were derived from the patch before the first sign-off run of the
level. The patch adds 31 gates for each colour, 93 in all, and the bound
leaves room for 7 repair buffers. It removes and moves nothing. The nets
that the stage routes again are the 60 row outputs, the 3 bit-10 nets and
the 93 new nets, 156 in all, and the bound leaves room for neighbours that
the router moves:

================= ========= ============================================
Figure            Bound     Run 25
================= ========= ============================================
``cells_added``   100       93
``cells_removed`` 0         0
``cells_moved``   0         0
``nets_rerouted`` 200       169
================= ========= ============================================

The sign-off of run 25 at commit 9f4f2e4 (``signoff run
signoff/sfg_eco1.toml --record``) ended::

   SIGNOFF PASS sfg-eco1: 30 passed; not applicable: antenna, levels, faults, record

and ``make eco1-pd-checks`` passed every project check on the same layout,
with the release's skew schedule, since the clock tree is frozen.

Before and after
----------------

================================== ================== ==================
Figure                             Release 1.0        ECO 1
                                   (run 22)           (run 25)
================================== ================== ==================
Setup slack func SS, TT, FF        +68.1, +223.8,     +68.1, +223.8,
                                   +275.5 ps          +275.5 ps
Hold slack func FF, SS             +14.0, +35.8 ps    +14.0, +35.8 ps
Setup slack shift SS               +2.96 ns           +2.96 ns
Setup slack at the three LSB       +194.8, +187.8,    +164.7, +145.5,
flops, func SS (colours 0, 1, 2)   +199.4 ps          +157.4 ps
Static IR drop VDD, VSS            1.83%, 1.75%       1.83%, 1.75%
Power on the workload run          164.81 mW          164.87 mW
Placed cells                       49,976             50,069
Cell area                          7,971.1 um2        7,984.4 um2
Hold buffers, SLVT share           3.80%, 11.7%       3.80%, 11.7%
clk_core insertion, skew (SS)      274.0, 21.5 ps     274.0, 21.5 ps
Mutants caught, all and control    27 of 30, 20 of 20 28 of 30, 20 of 20
Line and branch coverage           100%, 100%         100%, 100%
================================== ================== ==================

The LSB paths lose 30 to 42 ps to the new gate and the added loads on the
row outputs, and keep over 145 ps. The sign-off's figures are those of
``runs/signoff.csv``. The LSB slacks were read in OpenSTA on each layout
with its sign-off's parasitics, libraries and the functional constraints.

DRC windows
-----------

The sign-off's DRC deck judges a draw of 128 of the die's 638 windows.
``scripts/changed_windows.py`` lists the windows that hold a changed cell or
a segment of a changed net of either version, from the release's routed DEF
and the ECO's final DEF: 18 windows, ``build/eco1/changed_windows.txt``.
``scripts/drc_windows.py --need`` then reports which of them the draws
judged, and fails while any is left. Each draw ran alone with its own folder::

   signoff run signoff/sfg_eco1.toml --only drc --seed N -j 4 --out build/so_eco1_drc_sN

====================== ======== ======================================
Run                    Markers  Windows of the list judged
====================== ======== ======================================
Sign-off (default)     0        11 of 18
``--seed 2``           0        15 of 18, 5 of them new
``--seed 3``           0        1 new (4 14)
``--seed 8``           0        1 new (2 14)
====================== ======== ======================================

The draws read the layout of run 25, whose final DEF the clean clone of
commit c8d4c32 rebuilt with the same SHA-256 (``runs/release_1.1.rst``).
Seeds 3 and 8 were chosen because on the release's layout they had judged
the two windows that the first two draws left, and the draw of a seed was
the same on both layouts. The four draws judged all 18 windows, with no
marker outside the 14 rules that stock blocks break too. Windows are named
by column and row from the die's southwest corner, each about 9.7 x 9.9 um:

=========================================== =============== ======================
Windows                                     Changed         First judged by
=========================================== =============== ======================
3 6, 3 13, 4 13, 3 14, 15 11                cells, wires    sign-off (default)
4 7, 14 11, 16 11, 17 11, 17 12, 5 14       wires           sign-off (default)
4 6                                         cells, wires    ``--seed 2``
3 7, 16 12, 5 13, 5 15                      wires           ``--seed 2``
4 14                                        cells, wires    ``--seed 3``
2 14                                        wires           ``--seed 8``
=========================================== =============== ======================

With the default draw and seed 2 alone, the script failed as it must::

   drc_windows: 16 of 18 needed windows judged
   drc_windows: 2 needed windows were never judged

What went unchecked
-------------------

* The ECO layout was not simulated at gate level beyond the sign-off's
  ``gatesim`` check (every bench run on the final netlist from four starts).
* The other 620 windows of the die were judged by the draws above only as
  far as they fell in them. Nothing outside the listed windows changed.
* The equivalence proof pairs no registers one to one, as in CI.
* The base-layer change was counted from the DEF, not from a comparison of
  the GDS files.
