Saddleback-SFG integration notes
================================

``sfg`` is delivered as one hard macro in ASAP7, with signal routing on M1 to
M7 and its supply on M8 and M9 straps. This note tells you what the chip level
must provide and what the block assumes of its neighbours. The ports and
registers are specified in *Saddleback-SFG interface*, and the sizes and
budgets are derived in *Saddleback-SFG design plan*.


Views
-----

``make handoff`` builds the views into ``build/handoff/``.

============================ ====================================================
View                         Contents
============================ ====================================================
``sfg.gds``                  Layout, macros as the kit's abstracts
``sfg.lef``                  Abstract with pins, obstructions and supply straps
``sfg_CORNER.lib``           Timing view of each corner, written one corner per
                             session
``sfg.v``                    Final netlist with the stitched scan chains
``sfg_CORNER.spef``          Extracted parasitics of each corner
``sfg_func.sdc``,            Constraints of the two modes
``sfg_shift.sdc``
``skew_schedule.csv``        Clock sinks scheduled away from the balanced tree
============================ ====================================================

The two SRAM macros have a typical timing view only. The block's timing is
signed off with a 10% derate on them, and every figure that depends on them
is an estimate.


Placement at the chip level
---------------------------

The outline is a rectangle of about 1.3:1. The pins are placed for the
neighbours that the floorplan assumes.

============================ ====================================================
Edge                         Pins
============================ ====================================================
West                         ``fbi_``, ``fbo_`` and ``fbr_`` streams, toward the
                             memory fabric
East, below the keep-out     ``mir_`` outputs and ``clk_mir``, toward the mirror
                             PHY
South                        ``apb_``, ``act_``, ``scan_``, resets, ``clk_apb``
                             and ``clk_act``; ``clk_core`` near the middle
============================ ====================================================

The northeast corner holds a 30 x 30 um keep-out for the mirror interface PLL.
The block has no cells there and no signal routing below M6. Chip-level
routing over the block must stay on M8 and above, because the block uses M1 to
M7 for signals.


Clocks
------

All four clocks are asynchronous to each other.

========= ============ ============ ========================================
Clock     Frequency    Source       Notes
========= ============ ============ ========================================
clk_core  1062.5 MHz   system PLL   insertion at most 350 ps to flops and
                                    macro clock pins
clk_mir   600 MHz      PHY PLL
clk_apb   100 MHz      APB bus
clk_act   25 MHz       sense        converter clock
                       converter
========= ============ ============ ========================================

In scan shift every clock port carries the 100 MHz shift clock.
The line-store macros and the ping-pong macros are clocked earlier than the
flops by the skew schedule. Their offsets at the slow and fast corners are
listed in ``skew_schedule.csv``, and each lies within 20 ps of its scheduled
value after routing. The ports' registers stay on the balanced tree.


Port timing
-----------

Budgets count from the mean clock arrival at the block's registers.

============================== =========== ======================================
Interface                      Clock       Budget outside the block
============================== =========== ======================================
``fbi_``, ``fbo_``, ``fbr_``   clk_core    424 ps of external delay on every
                                           input and output (45% of the period)
``mir_``                       clk_mir     583 ps of external delay (35%)
``act_``                       clk_act     16 ns of external delay
``apb_``                       clk_apb     5 ns of external delay
============================== =========== ======================================

Every stream port is registered inside the block, and no input reaches an
output without a register between them.


Resets
------

Each reset is active low and asynchronous at the pin. It is synchronized in
its own domain for assertion and release, so the domain enters and leaves
reset two or three clock edges after the pin changes, and the clock must run
while the reset is low. The stream ports drop their ready and valid outputs
on the edge at which the domain enters reset. The minimum reset lengths are
given in the specification's Resets section.


Power
-----

The block has one supply net, VDD, and one ground, VSS, both on its M9 straps.
The static IR drop budget of the block is 2.5% per rail, counting 4 mW for
each of the 16 line-store macros and 1.5 mW for each of the 4 ping-pong
macros. The chip's own drop down to the M9 straps adds to the block's, so the
chip level must leave the block that share.


Scan
----

The block has 16 scan chains: chains 0 to 12 on clk_core, 13 on clk_mir, 14 on
clk_apb and 15 on clk_act. ``scan_mode`` = 1 holds every domain out of reset,
and ``scan_en`` = 1 shifts the chains. The ASAP7 scan flop has only an
inverted output, so a chain may invert the data; the lengths and inversions
are listed in the layout records. Both inputs must be 0 in functional use.
