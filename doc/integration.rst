Saddleback-SFG integration notes
================================

``sfg`` is delivered as one hard macro in ASAP7, with signal routing on M1 to
M7 and its supply on M8 and M9 straps. This note tells you what the chip level
must provide and what the block assumes of its neighbours. The ports and
registers are specified in *Saddleback-SFG interface*, and the sizes and
budgets are derived in *Saddleback-SFG design plan*.

The figures below are those of release 3.4 (flow run 45) and of the
sign-off and project checks of its layout, unless a row names another run.
Release 3.4 is a new layout, placed and routed from the RTL, with 50 groups of
spare cells in its base layers, none of them in use. The release record in
``runs/`` names the commit of the released layout and the checksums of its
GDS, netlist and SPEF.


Views
-----

``views/`` holds the views of release 3.4. The views of earlier releases stay
in ``views/`` at the commit of each release: release 3.2 at 7cc8b15 (release
3.3 added the derivative and kept ``sfg`` at 3.2), release 3.1 at b4523af,
release 3.0 at e0ef4af, release 2.0 at d80af6d and release 1.0 at ac4d0cf.
Release 1.1, the layout of ECO 1, which rounds the filter's ties to even,
keeps its views in ``views/eco1/`` at commit c8d4c32.

Changes against release 3.2. Two behaviours at the ports are mended in the
RTL. A subframe that the frame buffer ends before its first half is full
costs only its own token, and the subframes after it are shown at their own
tokens (*Saddleback-SFG interface*, Readout). ``COUNTS`` reads both counts of
a domain as 0 while the APB domain sees that domain's reset, so a core or
mirror reset never shows a value that a count did not hold
(*Saddleback-SFG interface*, Registers, Status events). ``ID``, the ports,
their timing budgets, the outline, the pin places, the keep-out and the
supply pins are those of release 3.2. The layout is new, so replace every
view, and the GDS, netlist and SPEF. The ``used`` column of
``views/spare_groups.csv`` is empty. The worst setup slack at SS is
+19.7 ps and the worst hold slack at FF +13.7 ps.

Changes of release 3.2 against release 3.1. ``IRQ_STATUS`` bit 5 is
``WRITE_REFUSED``, set by every write that completes with ``apb_pslverr`` = 1,
and ``IRQ_ENABLE`` bit 5 enables it into ``apb_irq`` (*Saddleback-SFG
interface*, Registers and Status events). ``ID`` is unchanged, so software
tells release 3.2 and later from 3.1 by the probe that the specification
gives.

Changes of release 3.1 against release 3.0. The ports, their functions and timing budgets,
the outline, the pin places, the keep-out and the supply pins are
unchanged, and so are the RTL and the SDC views. The layout was placed and
routed anew with 50 spare cell groups (section Spare cells), so the LEF's
obstructions and the Liberty views' figures changed: replace the LEF and
the timing views. ``views/spare_groups.csv`` is new. The worst setup slack
at SS is +27.8 ps (+35.9 ps in release 3.0) and the worst hold slack at FF
+13.8 ps (+13.7 ps).

Changes of release 3.0 against release 2.0. ``clk_core`` runs at 1200 MHz (833.33 ps) and
the stream budgets are 375 ps, 45% of the period (section Port timing). The
filter takes one more core cycle: after the same inputs a beat can leave on
``fbo_`` one or more core cycles later, and ``fbi_ready`` can rise later at a
frame end or fall later while ``fbo_ready`` is low. Every stream transfers the
same beats in the same order as in release 2.0 (``make lockstep``), and the
readout and timing generator are cycle for cycle the same. ``INC_NOM``'s
reset value gives 135.5 Hz tokens at 1200 MHz, so software writes 0x01AD7F2A
for 120 Hz. The outline is smaller (277.344 x 214.380 um instead of
278.748 x 215.460 um), so every pin has moved and every view is new:
replace them all. The pin edges, the keep-out, the supply pins' layer and
pitch are unchanged. The grid's M8 straps moved 0.655 um, centred between the
M6 pairs, which lowered the IR drop (section Supply and IR drop). The slow
view now carries the delay through the full adders' carry output (section
below), and the abstract obstructs the cut layers V1 to V6.

Changes of release 2.0 against release 1.1. The ports, their functions and timing budgets,
the pin edges, the keep-out, the supply pins' layer and pitch and the SDC
views are unchanged. The outline is smaller (278.748 x 215.460 um instead
of 282.69 x 218.70 um), so every pin has moved and the LEF and Liberty views
are new: replace them all. 52 clock gates were added inside the block
(section Clocks), the cell set now includes the platform's fractional-drive
cells, and the workload power fell from 164.9 to 156.6 mW. The block's
function is unchanged: a lockstep simulation of every port against release
1.1's RTL found no difference (*Saddleback-SFG project checks*).

The committed views in ``views/`` are held by the sign-off to the views
rebuilt from the layout (its ``rebuilt`` check), so they always belong to the
signed-off layout. ``make handoff`` rebuilds every view from the final layout
into ``build/handoff/``, and ``make refresh-views`` copies the committed ones
from there into ``views/``. ``make signoff`` rebuilds the whole layout from a
clean checkout first.

=========================== ============= =============================================
View                        Committed     Contents
=========================== ============= =============================================
``sfg.lef``                 ``views/``    Abstract: outline, pins, supply straps and
                                          obstructions
``sfg_slow.lib``,           ``views/``    Timing of the functional mode at SS, TT and
``sfg_typical.lib``,                      FF, each written in a session of its own
``sfg_fast.lib``
``sfg_func.sdc``,           ``views/``    Constraints of the two modes, with the port
``sfg_shift.sdc``                         budgets of the specification
``skew_schedule.csv``       ``views/``    Clock sinks scheduled away from the balanced
                                          tree (a copy of ``doc/skew_schedule.csv``)
``sfg.gds``                 build only    Layout, with the SRAM macros as their abstracts
``sfg.v``                   build only    Final netlist with the stitched scan chains
``sfg_CORNER.spef``         build only    Parasitics, one extraction with the sign-off's
                                          rules, written once for each corner name
=========================== ============= =============================================

``make check-abstract`` compares the LEF with the final DEF, and ``make
check-liberty`` compares each Liberty file's port timing with the timer's
timing of the routed layout at that corner (*Saddleback-SFG project checks*).
The views time the layout as OpenSTA does: each input of a gate alone,
never two inputs that carry one signal as switching together, and a full
adder's sum through its carry output. On release 3.5 (flow runs 45 and 48) every figure of both
levels' views passes, each hold within 0.4 ps of OpenSTA's timing of the
layout.

The ASAP7 platform gives no antenna rule and no antenna data: its LEFs and
Liberty files hold no antenna figure, and its DRC deck and design rule manual
have no antenna rule. The abstract therefore carries none, and the chip has
no antenna check to make at the block's pins. The abstract obstructs each
cut layer V1 to V6 where either of its two metals is obstructed and at the
block's own cuts, and leaves V1 to V4 free over the keep-out.


Outline, pins and keep-out
--------------------------

The die is 277.344 x 214.380 um (59,457 um2), with the core 2.16 um inside
it.
The pins are placed for the neighbours that the floorplan assumes.

=============================== ===== ==================================================
Pins                            Count Edge
=============================== ===== ==================================================
``fbi_``, ``fbo_``, ``fbr_``    400   West, y = 2.4 to 213.0 um, toward the memory
                                      fabric
``mir_``, ``clk_mir``           66    East, y = 27.7 to 160.1 um, below the keep-out,
                                      toward the mirror PHY
``apb_``, ``act_``, ``scan_``,  140   South; ``clk_core`` at x = 130.7 um
clocks and resets
``VDD``, ``VSS``                38    M9 straps, 1.6 um wide, every 21.6 um
                                each
=============================== ===== ==================================================

The northeast corner holds a 30 x 30 um keep-out for the mirror interface
PLL, from (248.748, 185.460) to the die's corner. The block has no cells there,
no signal wire or via below M6, and no supply shape below M6. The grid's M6
to M9 straps and their via stacks cross it. The abstract leaves M1 to M5 free
over the keep-out and obstructs M6 and M7 there only where the block has
metal, so the PLL can be placed there and reached on M1 to M5.


Routing over the block
----------------------

The block routes signals on M1 to M7 and carries its supply on M8 and M9,
and the abstract obstructs every one of these layers over the whole outline
but the keep-out. The chip therefore routes no signal across the block. It
joins the block's supply at the M9 straps and nowhere else.


Supply and IR drop
------------------

The block has one supply net, ``VDD`` (0.7 V), and one ground, ``VSS``. Each
is a pin of 38 M9 straps, 1.6 um wide and 21.6 um apart, over the full height
of the die. Below them the grid has M8 straps at the same pitch, M6 and M5
straps every 5.4 um, M1 and M2 rails on every row, and M5 straps of their
own over the ping-pong macros.

The sign-off's ``ir`` check feeds each net over all of its M9 straps and
reads the static drop on the workload run's power, with 4 mW for each
line-store macro and 1.5 mW for each ping-pong macro. The block uses its own
limit of 2.5% of the supply on its own grid.

=============== ======================= ======================================
Net             Worst static drop       Where
=============== ======================= ======================================
``VDD``         1.63% (11.4 mV)         ping-pong macro ``u_readout.u_pp2``
``VSS``         1.32% (9.3 mV)          ping-pong macro ``u_readout.u_pp2``
=============== ======================= ======================================

The chip's drop down to the M9 straps adds to the block's. You must deliver
the supply along every M9 strap as the analysis assumed, and keep the chip's
own share within what is left of the chip's budget. Feeding the block at a
few points of its straps would give a larger drop than these figures.


Clocks
------

All four clocks are asynchronous to each other. Each enters at one pin, and
the tree inside the block is balanced to the mean arrival of its flops. The
insertion delays are read with the sign-off's parasitics by the project's
clock tree check.

=========== =========== ============== ================== ================== ===========
Clock       Frequency   Entry pin      Insertion SS (ps)  Insertion FF (ps)  Flops
=========== =========== ============== ================== ================== ===========
clk_core    1200 MHz    south, M5,     273.7 mean,        173.8 mean,        7,980
                        x = 130.7 um   283.3 latest       183.7 latest
clk_mir     600 MHz     east, M4,      88.5 mean,         53.0 mean,         129
                        y = 94.4 um    89.4 latest        54.0 latest
clk_apb     100 MHz     south, M5,     233.9 mean,        142.0 mean,        2,166
                        x = 187.6 um   238.0 latest       145.9 latest
clk_act     25 MHz      south, M5,     29.8 mean,         17.7 mean,         20
                        x = 260.1 um   30.1 latest        18.1 latest
=========== =========== ============== ================== ================== ===========

The flop counts include the 50 spare flops. The ``clk_core`` flops arrive
within 29.4 ps of each other at SS and 23.9 ps at FF outside the
skew schedule, the flops behind the clock gates included. The skew schedule
clocks the 16 line-store macros and the write clocks of the 4 ping-pong macros
earlier than the flops, by 43 to 51 ps at SS and 22 to 32 ps at FF
(``views/skew_schedule.csv``). This is inside the block and needs nothing from
the chip's tree. The chip's tree should deliver each clock to its pin with the
skew that the chip's own paths into and out of the block allow. The block's
port budgets count from the mean arrival of its registers, which the timing
views carry as the clock pins' insertion delay (``min_clock_tree_path`` and
``max_clock_tree_path``), so balance the chip's registers that talk to the
block to that insertion.

In scan shift every clock pin carries the 100 MHz shift clock.

Clock gates. Release 2.0 has 217 clock gates (kit cell ``ICGx1``), all
inside the block and all on ``clk_core`` but for the APB shadow
coefficients' gates on ``clk_apb``: the window rows, line-store captures
and shadow coefficients as before, and 52 new ones on the coefficient
banks, the packer's store and skid, the fetch slots, the writer's input
entries and live word, and the timing generator's loop settings, sample
and PI terms (*Saddleback-SFG design plan*, Clock gates). Their test enable
is ``scan_en``, so every gate is open in shift. The chip's tree sees only
the block's clock pins; the tree below them, gates included, is balanced
inside the block. Three gate enables start at a stream port (``fbi_valid``,
``fbr_valid``, ``fbo_ready``) and are inside the stream budgets below.


Port timing
-----------

Budgets count from the mean clock arrival at the block's registers.

============================== =========== ======================================
Interface                      Clock       Budget outside the block
============================== =========== ======================================
``fbi_``, ``fbo_``, ``fbr_``   clk_core    375 ps of external delay on every
                                           input and output (45% of the period;
                                           424 ps in release 2.0)
``mir_``                       clk_mir     583 ps of external delay (35%)
``act_``                       clk_act     16 ns of external delay
``apb_``                       clk_apb     5 ns of external delay
============================== =========== ======================================

Every stream port is registered inside the block, and no input reaches an
output without a register between them.

The timing views give setup and hold of every input against its clock,
clock-to-output of every output, and the capacitance of each clock pin. They
leave out:

* the crossings between the four clocks, which are synchronized and signed
  off inside the block, so the chip needs no exception for them;
* shift mode, since the views are timed with ``scan_en`` and ``scan_mode`` at
  0;
* hold and removal of the reset pins, which have a setup arc to their own
  clock only, and the block bounds each reset wire to one period of that
  clock, a bound the chip must keep;
* ``scan_en`` and ``scan_mode``, which have no arcs;
* clock uncertainty, which the chip adds itself.

The setup and hold arcs include the block's 5% derate (10% on the SRAM
macros), and the clock-to-output arcs are nominal, so the chip's own derates
apply to them. The views carry no power data.

To time shift mode, read ``views/sfg_shift.sdc`` for the block with the same
Liberty views. It puts all four clock pins on the one 100 MHz shift clock,
holds ``scan_en`` and ``scan_mode`` at 1, and gives the scan ports 3 ns and
the functional ports 5 ns outside the block. Its budgets count from the clock
pin, so add the block's insertion delay. Judge hold at ``scan_out`` on the
early clock-to-output arc. The shift paths inside the block are signed off
at the block level.


Resets
------

Each reset is active low and asynchronous at the pin. It is synchronized in
its own domain for assertion and release, so the domain enters and leaves
reset on the second or third clock edge after the pin changes, and the clock
must run while the reset is low. The stream ports drop their ready and valid
outputs on the edge at which the domain enters reset.

============== ======================================== ==========================================
Reset          Minimum low time                         Reason
============== ======================================== ==========================================
``rst_core_n`` 48 ``clk_core`` and 4 ``clk_apb`` cycles The mirror and APB domains must each see it
``rst_mir_n``  24 ``clk_mir`` and 4 ``clk_apb`` cycles  The core and APB domains must each see it
``rst_apb_n``  4 ``clk_apb`` cycles                     The core must see the commit request fall
``rst_act_n``  4 ``clk_act`` cycles                     The core must see the sample crossing quiet
============== ======================================== ==========================================

The domains may leave reset in any order. Several resets may overlap, and
the domains then start together once the last one has ended. A core reset
near the end of a configuration commit can clear the committed values after
``COMMIT_DONE`` is set, so wait for ``COMMIT_DONE`` before you reset the
core, or commit again after it (*Saddleback-SFG interface*, Configuration
commit).


Scan
----

``scan_mode`` = 1 holds every domain out of reset, and ``scan_en`` = 1
shifts the chains on the rising edge of their clocks. Both pins are on the
south edge and must be 0 in functional use. The ASAP7 scan flop has only an
inverted output, so a chain may invert the data. The lengths and inversions
below are read from the final netlist by ``make check-scan``, which shifts a
random pattern through every chain in simulation.

=========== ========== ============== =========== ====================
Chains      Clock      Length each    Inverted    Pins
=========== ========== ============== =========== ====================
0 to 12     clk_core   610 or 611     1, 3, 4, 6, ``scan_in[0..12]``,
                                      8, 9, 11    ``scan_out[0..12]``
                                      and 12
13          clk_mir    126            no          ``scan_in[13]``,
                                                  ``scan_out[13]``
14          clk_apb    2,156          no          ``scan_in[14]``,
                                                  ``scan_out[14]``
15          clk_act    17             yes         ``scan_in[15]``,
                                                  ``scan_out[15]``
=========== ========== ============== =========== ====================

The 50 spare flops are on no chain. A full load takes 2,156 shift
cycles, set by chain 14, which holds the shadow coefficients.


Spare cells
-----------

The base layers hold 50 groups of spare cells for a later change in metal
alone, 700 cells of 60.5 um2 in all, and none of them is in use. Each group
has two inverters, two NAND2, two NOR2, an AOI21, an OAI21, an AOI22, an XNOR2
and a buffer (RVT), a scan flop SDFHx1 (LVT), and tie-low and tie-high cells.
Every input is on the group's tie-low cell through the net
``spare_<unit>_<group>_low``, and every output is open. The flop's clock pin
is on the clock that most of the group's registers use, so the block's trees
balance it; it stays off the scan chains.

``views/spare_groups.csv`` lists each group: its name
(``spare_<unit>_<group>``, as ``spare_apb_3``), the unit that it serves, the
flop's clock, the box of its cells in um and the kinds of its cells. Cell
names add the kind and a copy number (``spare_apb_3_nand2_1``,
``spare_apb_3_flop``). The groups lie by their units' registers: 8 by the
register file, 7 by the readout, 7 by the filter, 6 by the packer, 5 each by
the writer and the timing generator, 4 by the window and 2 by each line
store. None lies in the keep-out or in a channel between line-store macros.

A change with them is made inside the block with ``make metal-eco
METAL_ECO_PATCH=FILE`` on its final database and signed off against this
release with the sign-off's frozen check (*Saddleback-SFG design plan*, Spare
cells). Such a change keeps every cell in place, so the block's LEF stays
valid, but its timing views and SDC views must be rebuilt and replaced. The
``used`` column of ``views/spare_groups.csv`` names the spare cells that a
change takes.


SRAM macros
-----------

The 16 line-store macros (``fakeram_256x128``) and the 4 ping-pong macros
(``fakeregfile_128x64``) have typical timing views only. The block is signed
off with a 10% derate on them at every corner, so every figure that depends
on them is an estimate. Their layout is the kit's abstract, and the GDS holds
no shapes of their own.


Power
-----

The sign-off's ``power`` check gives 164.9 mW at the typical corner on
the testbench's workload run at 1200 MHz. Of this, 143.9 mW are the
macros', each counted at its Liberty power plus the specification's 4 mW
(line store) or 1.5 mW (ping-pong), and 21.0 mW the standard cells': 9.3 mW
in flops and latches, 4.4 mW in the clock tree and 7.3 mW in combinational
cells. The spare cells drew 0.06 mW on flow run 42 (``runs/spares.rst``). The
activity comes from a simulation without cell delays, so glitch power is left
out.


Derivative sfg_w256
-------------------

``sfg_w256`` is the same block for a chip whose memory offer has 256 x 256
single-port macros. It drops into the same slot as ``sfg``: the outline, the
keep-out, the supply straps and every pin's edge are ``sfg``'s, and everything
in the sections above holds for it, except what this section gives. Its
release 3.4 is a new layout (flow run 48) with the same two mended
behaviours as ``sfg``, and its views of release 3.3 stay in ``views_w256/`` at
commit 867ebc3.

Its views of release 3.4 are in ``views_w256/`` (``sfg_w256.lef``,
``sfg_w256_slow.lib``, ``sfg_w256_typical.lib``, ``sfg_w256_fast.lib``,
``sfg_w256_func.sdc``, ``sfg_w256_shift.sdc``, ``skew_schedule.csv``,
``spare_groups.csv``), held by the sign-off of ``signoff/sfg_w256.toml`` to
the views that ``make LEVEL=sfg_w256 handoff`` builds into
``build/w256/handoff/`` with the GDS, netlist and SPEF. The cell is
``sfg_w256``.

``ID`` reads 0x5346570D (``NCOEF`` = 13), against ``sfg``'s 0x5346470D, so
software and production test can tell the parts apart. ``fbi_ready`` takes
the input beats in pairs and a framing error counts a few cycles later
(*Saddleback-SFG interface*, Level sfg_w256). Every other port behaves as on
``sfg``, cycle for cycle with both streams ready.

Two south pins move east along the south edge into the gap between the
south line-store pairs, through which the clk_core trunk reaches the band
(*Saddleback-SFG design plan*, Derivative with 256-bit line stores):

============== ======================= =======================
Pin            ``sfg``                 ``sfg_w256``
============== ======================= =======================
``clk_core``   x = 130.7 um, south     x = 148.9 um, south
``rst_core_n`` x = 128.7 um, south     x = 146.9 um, south
============== ======================= =======================

The other 604 pins stand exactly where ``sfg`` has them.

The eight line-store macros are counted at 8 mW each and the four ping-pong
macros at 1.5 mW in the static IR drop, 70 mW in all as in ``sfg``. The
sign-off's ``ir`` check reads 1.72% (12.1 mV) on ``VDD`` at the buffer of the
ping-pong pair's scheduled write clock beside ``u_readout.u_pp2``
(``sched_pp_wclk_pair1_buf``) and 1.38% (9.6 mV) on ``VSS`` at the same buffer, with the same feed
over the M9 straps as above. The workload run draws 137.5 mW at TT, 20.6 mW
of it in the logic.

``clk_core`` reaches its flops with 277.3 ps of insertion at SS at most
(172.1 ps at FF), and the skew schedule clocks the eight line-store macros
and the four ping-pong write clocks 38 to 56 ps early at SS and 15 to 34 ps
early at FF (``views_w256/skew_schedule.csv``). The port budgets are
``sfg``'s.
