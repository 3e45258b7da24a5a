Synthesis and the choice of NCOEF
=================================

The full design was synthesized at the slow corner (SS, LVT first, SLVT
allowed) with the project's synthesis script, first at ``NCOEF`` = 13 and then
at the smallest value, 7, to bracket the cell count.

============ ======== =========== =============== ===========================
``NCOEF``    Cells    Registers   Area (um2)      Synthesis slack estimate
============ ======== =========== =============== ===========================
13           41,855   10,422      29,580.7        met, 4 ps to spare
7            31,861    7,848      27,945.4        met, 5 ps to spare
============ ======== =========== =============== ===========================

The area includes the 20 macros (23,595 um2). The count rises with
``NCOEF``, so 13, the largest value, gives the count nearest the planned
50,000, and ``NCOEF`` stays at 13. The count at 13 is from ``make synth`` on
commit 8bda903; the count at 7 is from ``make synth NCOEF=7
SYNTH_DIR=build/synth_ncoef7`` on commit 02d331d, whose RTL differs from the
first only in the readout and packer fixes that followed.

Later changes of the RTL moved the count at 13 to 41,265 (``make synth`` on
the RTL of commit 17b4ea4). Placement, the clock trees and repair bring the
block to about 47,000 cells (see the run table).

The worst path of both runs is the first filter stage, from a tap register
of the window to a half product of the filter's multipliers. The placed and
routed runs start from this netlist.

Cells with two inputs on one net
--------------------------------

Many AO and OA gates of the netlist have two or more input pins on one net,
such as an ``AO32x1`` with ``A2`` and ``A3`` joined. The counts below group
each cell's input pins by net with the reader of ``scripts/netlist.py``, and
a second count on the Verilog text gave the same figures. They are 6,924 of
the 40,521 synthesized cells (17.1%) and 6,858 of the 49,976 cells of the
final netlist (13.7%). All 6,858 carry the instance name and the join that
synthesis gave them. The layout flow added no such cell, removed 24 and split 42
by a buffer on one of the joined pins.

=============  ============  =========
Cell           Synthesized   Final
=============  ============  =========
AO32x1         2,892         2,839
OA33x2         2,135         2,131
OA331x1        1,159         1,104
OA332x1        371           356
AO332x1        181           180
AO331x1        119           118
AO33x2         57            57
AO221x1        10            9
OA331x2                      49
AO32x2                       8
OA332x2                      6
AO332x2                      1
Total          6,924         6,858
=============  ============  =========

The counts add up every threshold flavour. In synthesis all but 17 are
LVT. The layout flow moved 6,183 of them to RVT and upsized 64 to x2.

Where synthesis joins the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pins are joined by the cell mapping. The release run was repeated in a
scratch folder with the project's script and settings, at 4 threads, and
gave the same netlist byte for byte. The same run also wrote its netlist
right after mapping, which holds the same 40,541 instances with the same
connections, so no later step of synthesis adds or removes a join. A build
at medium effort has 7,169 such cells, so the second build of the high
effort is not the cause either.

The cause is the barring list. The script bars the platform's
fractional-drive cells (``*xp*`` and ``*x1p*``), which are 63 of the 202
cells of each flavour: the AOI and OAI gates of fractional drive, NAND2 to
NAND5 and NOR2 to NOR5 of that drive, the fractional XOR, XNOR, half adder,
inverting majority, inverters and delay cells, and NAND2x1p5 and NOR2x1p5.
ASAP7 has no fractional-drive AO or OA cell, so no non-inverting AO or OA
cell is barred. AND-OR logic is then mapped onto the non-inverting AO and OA
cells, and among these the cells with groups of three inputs are smaller
than those with groups of two (``AO32x1`` 0.117 um2 against ``AO22x1`` 0.131
um2, ``OA331x1`` 0.146 um2 against ``OA221x2`` 0.233 um2). Mapping therefore
takes the larger group and joins two of its pins. Without the bar the same
RTL maps onto inverting fractional-drive gates and keeps only 642 joined
cells.

Logic and area
~~~~~~~~~~~~~~

The area of each joined cell was held against the smallest cell that the
barring list allows for the same function, read from the slow LVT Liberty
files (every flavour has the same areas). Every joined cell of the
synthesized netlist is already the smallest allowed cell for its function.
Where a cell computes the function on separate pins, that cell is larger.

======== ============ ======== ========================== ========== ===================
Cell     Joined       Cells    Function                   Area used  Separate pins
======== ============ ======== ========================== ========== ===================
AO32x1   A2=A3        2,687    A1 A2 + B1 B2 (AO22)       313.41     AO22x1, 352.59
OA33x2   A2=A3        2,052    (A1+A2)(B1+B2+B3)          299.18     no cell
OA331x1  A2=A3        493      (A1+A2)(B1+B2+B3) C1       71.88      no cell
OA331x1  A1=B1        413      (A1 + (A2+A3)(B2+B3)) C1   60.22      no cell
OA332x1  A2=A3        267      (A1+A2)(B1+B2+B3)(C1+C2)   42.82      no cell
OA331x1  A2=A3 B2=B3  242      (A1+A2)(B1+B2) C1 (OA221)  35.28      OA221x2, 56.45
AO32x1   B1=B2        176      A1 A2 A3 + B1 (AO31)       20.53      AO31x2, 41.06
AO332x1  A2=A3 B2=B3  122      AO222                      19.57      AO222x2, 21.35
AO331x1  A1=B1        113      A1 (A2 A3 + B2 B3) + C     16.48      no cell
15 more               359                                 53.87      42 of them, 7.65
Total                 6,924                               933.24
======== ============ ======== ========================== ========== ===================

Areas are in um2. "No cell" means that no ASAP7 cell computes the function
on separate pins, barred or not. The 3,269 cells that have such a cell use
395.48 um2 and would need 479.10 um2 in it, so the joins save 83.6 um2
rather than cost it. In the final netlist the layout flow's upsizing puts the
joined cells 0.93 um2 above the smallest allowed.

The bar itself costs area. These builds differ from the release run only in
the setting named:

=================================== ======== ============ ======== ===========
Build                               Cells    Cell area    Joined   Slack
                                             (um2)        cells    estimate
=================================== ======== ============ ======== ===========
Release settings, high effort       40,521   6,378.5      6,924    2 ps
Medium effort                       41,245   6,409.4      7,169    4 ps
No fractional-drive cells barred    38,741   5,783.3      642      4 ps
Only xp33, xp25, xp2 and x1p barred 40,447   5,886.6      673      2 ps
=================================== ======== ============ ======== ===========

The cell area leaves out the 20 macros. Lifting the bar saves 595 um2 (9.3%)
of cell area in synthesis. This saving belongs to the whole mapping and
can't be split among the joined cells.

Hold arcs of the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing view check judges 45 input ports at the slow and typical corners,
and 46 at the fast corner, one by one with a wider allowance, because an
early path of each passes a gate with joined inputs. In the final netlist
each of these 46 ports reaches an ``AO32x1`` with ``A2`` and ``A3`` joined,
2 to 6 gates from the port and ahead of the first register. All 50 such
cells stand in the synthesized netlist under the same names with the same
join, and the layout flow changed only their threshold flavour. Of the 283 other
data inputs (clocks, resets and scan ports left out), 12 APB inputs reach a
joined gate, 5 to 9 gates deep, and none of them is judged alone. In the
build without the bar none of the 46 ports reaches a joined gate, and 11 APB
inputs do, 2 to 5 gates deep.

The joins that mapping makes under the bar therefore explain why these
ports have a gate with joined inputs on an early path. They don't explain
the size of the difference (10 to 16 ps), which lies in how the view's
writer times such a gate against OpenSTA, and that was not examined.

These were not checked:

* Which hold figure is right, since neither was held against circuit
  simulation.
* The builds without the bar were neither laid out nor proved equal to the
  RTL, and their timing is the synthesis estimate only. Their routing is
  open, and the platform bars these cells to ease congestion.
* Whether a layout of such a netlist would leave ports that need the wider
  allowance, since the 11 APB inputs above might become such ports.

Fix
~~~

The fix waits for the next synthesis, at the next release that is not an
ECO. It allows the fractional-drive cells in synthesis
(``SYNTH_DONT_USE`` in ``tools/tools.mk``) and in the layout flow
(``DONT_USE_CELLS`` in ``flow/config.mk``), so that repair can size them
too, at least for the xp5, xp67 and xp75 cells. The run must then show
routing without overflow, clean DRC, the hold margin and the timing view
check before it replaces the current netlist. Synthesis has no setting that
keeps a cell's pins on separate nets (``tools/README.rst``). If the layout
needs the bar, the joined cells stay, since they are the smallest allowed
cells, and so does the check's allowance.

Placed cell count
-----------------

The final DEF holds 177,340 components:

============================================= ==========
Components                                    Count
============================================= ==========
Cells of LEF class ``CORE``                   49,575
Tie cells (``TIEHIx1`` 256, ``TIELOx1`` 145)  401
SRAM macros                                   20
Tap cells                                     9,753
Fill and decap cells                          117,591
============================================= ==========

The flow's stage report (``final: cells 49575``, ``flow/report_stage.tcl``)
counts only the class ``CORE``, so it leaves out the tie cells, whose classes
are ``CORE TIEHIGH`` and ``CORE TIELOW``. The sign-off's placed cells
(49,976) are every instance of the final netlist but the 20 macros, which is
the ``CORE`` cells and the tie cells, so 49,976 = 49,575 + 256 + 145. The
final netlist has no tap, fill or decap cells.

The placed cell count of the block is 49,976, tie cells included and taps,
fill, decap and macros left out. By origin it holds:

============================================= ==========
Cells                                         Count
============================================= ==========
From synthesis, flops swapped for scan flops  40,258
Hold buffers                                  4,368
Repair buffers and inverters                  3,418
Port buffers                                  585
Clock tree and skew schedule cells            520
Tie cells, one for each tied pin              401
Slew buffers                                  314
Gates remapped by repair                      112
Total                                         49,976
============================================= ==========

The 40,521 cells after synthesis are the synthesized netlist without its 20
macros, with its 2 tie cells and 23 buffers. The sign-off's 40,496 logic
cells leave out those 25. Repair removed 261 synthesized cells, and the
layout flow replaced the 2 tie cells with its own 401, so 40,258 of the
synthesized cells remain.

Release 2.0
-----------

Release 2.0 is synthesized from the gated RTL (commit 63adfa8) with the full
cell set; ``runs/power_area.rst`` compares it with the barred set and with
release 1.1's RTL. ``make synth`` at commit 1971611 gives 37,799 cells with
the 20 macros (37,779 without), 10,424 registers and an estimated 8 ps of
slack; the sign-off counts 37,754 logic cells. The netlist has 296 cells
with two inputs on one net, 290 in the final netlist of flow run 27, and
the placed count of release 2.0 is 46,799 (ties included, taps, fill,
decap and macros left out), against 50,069 in release 1.1. The planned size
of about 50,000 cells is the order of the design; the gates and the full
cell set take 3,270 cells off it.
