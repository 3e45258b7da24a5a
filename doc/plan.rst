Saddleback-SFG design plan
==========================

Saddleback-SFG is a single flat level, ``sfg``, built in ASAP7 with the kit's
SRAM macros. It reads 3840 x 2160 frames from the frame buffer, filters every
pixel with a 13-tap diamond kernel whose coefficients follow the pixel's
subframe phase, writes the four 1920 x 1080 subframes back, fetches them again
in display order and drives the mirror formatter at start tokens from an NCO
that is locked to the actuator. The planned size is about 50,000 standard
cells and 20 macros.

You find the ports, registers and every rule that a testbench checks in the
specification (*Saddleback-SFG interface*). This plan explains how the block
meets them and derives the sizes and margins of its layout. Figures that rest
on the macros' typical-only timing models are marked as estimates.


Data flow
---------

The line-store writer (``lsw``) accepts 128-bit beats of four pixels on the
frame input stream. Four line stores hold the four rows above the live row.
The live row goes straight to the window and into line store 0, and each line
store rewrites the word that the store before it has just read, so line store
k always holds row y-1-k and no row rotation is needed.

The window takes one word from each line store through the registered 4:1
macro select, shifts one pixel a cycle and replicates the border pixels. The
filter computes the 13 taps of all three colours at once, one pixel per core
cycle, and rounds each sum to 10 bits. The packer gathers four pixels of one
subframe into a beat and sends it on the subframe output stream.

The readout fetches subframes back on the fetch stream into a ping-pong buffer
and sends two pixels per mirror clock. The timing generator runs the phase
detector and PI loop on the actuator samples and steers a 48-bit NCO whose
quarter-turn crossings are the start tokens.

The output rows trail the live row by two, so the writer runs two flush rows
after the last input row of each frame. A 4K frame therefore takes 2162 row
times, and 120 frames a second need 3840 x 2162 x 120 = 996.2 Mpix/s. The
filter runs at 1200 Mpix/s in release 3.0's speed grade, a margin of 20%
(1062.5 Mpix/s and 6.7% in release 2.0's). This holds only if the window
crosses from one line to the next without a bubble.


Units
-----

============== ================== ==================================================
Unit           Clock              Contents
============== ================== ==================================================
``lsw``        clk_core           Input slice, live-row word, line-store addresses
                                  and write schedule, frame position counters
``line_store`` clk_core           Four instances, each of four 256x128 macros in
                                  depth order and the registered 4:1 select
``window``     clk_core           Window words of five rows, pixel shift, border
                                  replication, tap registers
``filter``     clk_core           Three colour filters of 13 taps, coefficient banks
                                  per phase, rounding and saturation
``packer``     clk_core           Subframe beats, output FIFO with room reserved for
                                  every pixel in flight, output slice
``readout``    clk_core, clk_mir  Fetch slice, ping-pong write side, half handover,
                                  mirror-side reader and output registers
``timing_gen`` clk_act, clk_core  Sample capture, phase detector, PI loop, NCO,
                                  start token
``apb_regs``   clk_apb            Register file, configuration and status crossings
wrappers       all                ``sram_sp_256x128``, ``sram_2c_128x64``,
                                  ``clock_gate``, ``sync_2ff``, ``sync_pulse``,
                                  ``reset_sync``
============== ================== ==================================================

The filter's multiplier and adder stages carry a valid bit and never stall.
The window advances only while the packer's FIFO has room for every pixel in
flight, so the stall reaches the window registers and the line-store controls
alone. It is computed one cycle ahead from registered state and drives the
window's clock gates.

``NCOEF`` sets the number of independent coefficients per colour and phase,
from 7 to 13. Below 13, mirrored taps share a coefficient and their pixels are
added before the multiply, so the throughput does not change. The first
synthesis is run at 13 (39 multipliers), and ``NCOEF`` is then set to the
value whose cell count is nearest 50,000.


Memories
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Wrapper
     - Use
   * - Line stores 0 to 3
     - fakeram_256x128 (16.72 x 84.0 um)
     - 16
     - ``sram_sp_256x128``
     - 1024 words of four pixels, a line of up to 4096 pixels
   * - Ping-pong buffer
     - fakeregfile_128x64 (8.36 x 33.6 um)
     - 4
     - ``sram_2c_128x64``
     - Two halves of 128 beats, each half two macros side by side

A line store's macros hold words 256m to 256m+255 in macro m, and the store
is used as a single-port memory with one read and one write in every word
slot. At one pixel per cycle a word of four pixels lasts four cycles, which
is the slot. The read comes first and the write of the same word two cycles
later. A stall stretches the slot, and a read whose capture cycle is stalled
is issued again.

A ping-pong half holds 128 beats (512 pixels). The mirror side empties a half
in 256 mirror clocks (427 ns), and the fetch side can refill it in 128 core
cycles (107 ns). The frame buffer can therefore take about 320 ns to answer
before the mirror output has to wait. Each beat is stored with its
``fbr_eol`` mark and bit 120, so the mirror side finds line and subframe ends
without knowing the geometry.

The macros come with a typical view only. The sign-off derates them by 10%,
and every figure below that depends on them is an estimate. The installed
256x128 model ORs new data into the old word, and the 128x64 model has other
ports than its LEF, so the project has its own models of both (under
``models/``) with plain writes and read data that is unknown except in the
cycle after a read.


Clocks, resets and modes
------------------------

========== ============ =========== ============ ============ ==============================
Clock      Frequency    Period      Setup        Hold         Source
                                    uncertainty  uncertainty
========== ============ =========== ============ ============ ==============================
clk_core   1200 MHz     833.33 ps   30 ps        8 ps         system PLL
clk_mir    600 MHz      1666.67 ps  50 ps        8 ps         PHY PLL, asynchronous
clk_apb    100 MHz      10 ns       300 ps       8 ps         asynchronous
clk_act    25 MHz       40 ns       1 ns         8 ps         sense converter, asynchronous
========== ============ =========== ============ ============ ==============================

Release 2.0 runs clk_core at 1062.5 MHz (941.18 ps) and release 3.0 at
1200 MHz. Every figure in this plan is given for 1200 MHz unless it names
release 2.0.

The SDC clock names equal the port names. Each domain has an active-low reset
that passes through a ``reset_sync`` in its own domain for assertion as well as
release. The ready and valid outputs of every port are gated by that
registered reset, so a port stops at a clock edge and never in the middle of a
neighbour's cycle. No asynchronous path reaches a port, and the port budgets
below hold in reset as well. Every other flop has a synchronous reset or
none, so every other flop can become a scan flop.

All crossings follow one reset rule. Each side's reset is synchronized into
the other side, and while either side is in reset or has just left it, the
receiving side's reference flop follows the synchronized toggle. A reset
therefore never creates a token, a status event, an interrupt or a sample.
The configuration commit is a four-phase level handshake whose request stays
up through a core reset, so a commit is never lost or left half done. A reset
of either readout domain empties the ping-pong buffer on both sides. Each
reset's minimum length is given in the specification (section Resets).

The start token crosses into clk_mir with its subframe index held in a core
register. The mirror side alone decides what to show at the token. Its
synchronizer takes two or three of the seven mirror clocks that the actuator's
settle window allows, which leaves four for the decision, the macro read and
the output register.

There are two timing modes. In ``func`` the clocks run as above and
``scan_en`` and ``scan_mode`` are 0. In ``shift`` every clock port carries the
100 MHz shift clock with 300 ps setup and 8 ps hold uncertainty. The
functional ports are then constrained at half the shift period, because the
scan flops keep their setup arc on D, and the scan ports have their own budget
in the shift constraints.


Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

The outline is set at RTL freeze from the synthesized area at 52%
utilization, counting cells and macros over the core and every flop at its
scan flop's area. The ASAP7 scan flop (SDFHx1, 0.3645 um2) is 0.0729 um2
larger than the plain flop (DFFHQNx1), so every 1,000 flops add 73 um2 of
cells and 140 um2 of core. The block has about 11,000 flops, most of them in
a few groups:

=============================================== ===========
Group                                           Flops
=============================================== ===========
Coefficient banks in force (core)               1,872
Shadow coefficients (APB)                       1,872
Filter products, adder pipeline, phase select   2,200
Window rows                                     1,400
Packer FIFO and beat assembly                   1,300
Stream slices (three streams, two entries)      790
Line-store select registers                     512
Readout, timing generator, writer, the rest     about 1,000
=============================================== ===========

With the first estimate of 7,500 um2 of cells (scan flops included) and
23,595 um2 of macros (16 x 1,404.5 plus 4 x 280.9), the core is 59,800 um2.
At 1.3:1 this gives a core of 279 x 215 um, which is rounded to 280 x 215 um.
Had the flops been counted at their plain area, the core would have been
1,500 um2 smaller, and the placed design would have read 53%.

Release 2.0 is a new RTL freeze, and ``flow/outline.py`` derives its outline
in the same way from its own synthesis (clock gates, full cell set): 6,358 um2
of cells with every flop at its scan flop's area, 171 um2 of taps and the
same macros give a core of 274.43 x 211.14 um (1.30:1) and a die of
278.748 x 215.460 um (60,059 um2, against 61,824 um2 for releases 1.0 and
1.1). The macro rows keep their size and order, so the west zone is 4 um
narrower and the band between the rows 43 um high instead of 46 um; the
ping-pong column stays 21.3 um from the east edge, and the keep-out, pin
sides and grid are unchanged.

Macro rows
~~~~~~~~~~

The line-store macros stand in two rows of eight, one along the north edge and
one along the south edge. Every macro has its pins on one long edge, so each
row is made of four facing pairs, one macro of each pair mirrored, with both
pin edges facing a channel of about 12 um. A pair is 2 x 16.72 + 12 = 45.4 um
wide and a row of four pairs is 181.8 um plus the gaps between pairs.

The rows start east of the 40 um west zone and the north row must stop west
of the keep-out, which leaves 210 um. The three gaps between pairs can
therefore be up to 9 um. The middle gap of the south row carries the clk_core
trunk from its pin to the band.

Each pair exchanges about 2 x 267 signals with the band through its channel.
The channel's vertical layers give 12 um / 0.036 um = 333 tracks on M3,
250 on M5 and 187 on M7, about 770 in all, of which the M5 supply straps take
a part. The channel is then about 70% full, so do not make it narrower when
you move the macros.

The north row holds line stores 0 and 1 from west to east. The south row holds
line store 2 under line store 1 and line store 3 under line store 0, so the
chain of rewrites runs round the band. South-row macros are flipped so that
their read-data pins, which lie in the lower 37 um of the pin edge, face the
band. The band between the rows is 215 - 2 x 84 = 47 um high.

Zones, keep-out and layers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The west zone, about 40 um wide, holds the stream slices, the writer, the
packer's FIFO and the fetch slice. The window registers sit at the channel
mouths and the filter fills the band. The east zone holds the ping-pong
macros with their pins facing east, the mirror-side reader and output
registers along the east edge, and the timing generator and register file in
the southeast corner beside their pins. The fetch data crosses the die on
clk_core with a pipeline register at each end.

The 30 x 30 um keep-out in the northeast corner holds the mirror interface PLL.
It has no cells and a routing blockage from M1 to M5, which the final DEF
keeps. The power grid stops at the keep-out's edge below M6, so no rail, M5
strap or via below M6 lies in it and the PLL lands on clean area. The M6 to M9
straps and their via stacks cross it. Signals route on M1 to M7, and M8 and M9
carry power alone. ``make pd-checks`` judges the routed layout against these
rules (``check-keepout``).

Pins
~~~~

======================================= ======= ================================
Interface                               Pins    Edge
======================================= ======= ================================
``fbi_``, ``fbo_``, ``fbr_``            400     west
``mir_``, ``clk_mir``                   66      east, below the keep-out
``apb_``                                82      south, east end
``act_``                                17      south, east end
``scan_``                               34      south
``clk_core``                            1       middle of the south edge
``clk_apb``, ``clk_act``, resets        6       south
======================================= ======= ================================

The 400 stream pins use one pin every 0.54 um of the 215 um west edge, which
is 11 M4 tracks or 8 M6 tracks per pin. The east edge has 185 um below the
keep-out for 66 pins.


Clocking and timing
-------------------

Core cycle
~~~~~~~~~~

The sign-off derates cells and wires by 5% (OCV). On the clock, the derate
acts on the branches below the point where launch and capture part. With the
trunk shared and about 160 ps in each branch, it costs about 16 ps.

============================================================ ==========
clk_core period                                              833.3 ps
Setup uncertainty                                            -30.0 ps
OCV on the clock branches                                    -16 ps
Left for clock-to-output, logic and setup                    787 ps
============================================================ ==========

The data path is derated as well, so 787 ps of derated delay are about 750 ps
at the slow library's own figures (852 ps in release 2.0's grade).

Line-store read path
~~~~~~~~~~~~~~~~~~~~

The window registers must take a word from four line stores through the 4:1
select in one cycle. This latency is fixed, because the live row reaches the
window unstored and stalls with the stream.

============================================================ ==========
Core cycle after uncertainty and OCV                         787 ps
Macro clock to ``rd_out`` (218 ps typical, +10%)             -240 ps
4:1 select and wire from the far pair                        -50 ps
Window register setup (scan flop, slow corner)               -30 ps
Skew outside the schedule, capture early                     -80 ps
Left (estimate)                                              387 ps
============================================================ ==========

The path closes with room before any advance from the skew schedule. The
margin rests on the typical-only macro model, so it is kept rather than
spent. The estimate leaves out the wire and buffers from the far macros and
the select's fan-out, which the routed layout shows: on release 2.0's layout
the read from the macros keeps 140 ps at 833.33 ps and the read from the
select registers 86 ps (section Speed grade of release 3.0). A macro about
1.5 times as slow as its derated model would still fit.

The NCO's 48-bit accumulate is the other one-cycle loop. The specification
allows eight core cycles for a new increment to take effect, so the PI
arithmetic is pipelined and only the 48-bit add stays in the loop.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers, and every
register on a port path must stay within 30 ps of that mean.

=============================== ========== ========== ============ ==========
Interface                       Period     External   Setup        Left
                                           delay      uncertainty
=============================== ========== ========== ============ ==========
``fbi_``, ``fbo_``, ``fbr_``    833.3 ps   375 ps     30 ps        428 ps
``mir_`` outputs                1666.7 ps  583 ps     50 ps        1034 ps
``act_`` inputs                 40 ns      16 ns      1 ns         23 ns
``apb_``                        10 ns      5 ns       0.3 ns       4.7 ns
Functional ports in ``shift``   10 ns      5 ns       0.3 ns       4.7 ns
=============================== ========== ========== ============ ==========

On a stream input the 428 ps pay for the wire from the west edge (under
40 um), the fan-out of valid or ready as the load enable of the two-entry
slice (about 264 flops through three buffer stages, about 100 ps, where the
writer's entry gate and the fetch slots' gates do not take it over), the slice's
input mux, the setup and the 30 ps register offset. About 240 ps are left.
On a stream output, clock-to-output and the short wire leave about 320 ps.
The mirror outputs leave about 900 ps, since their registers stand at the
east edge.

Clock tree
~~~~~~~~~~

clk_core has about 8,700 flops and 20 macro clock pins of 25 fF each
(16 line-store clocks and 4 ping-pong write clocks). It enters at the middle
of the south edge, reaches the centre of the band in about 110 um, and its
farthest sink is about 360 um from the pin. The trunk runs on M6 and M7,
whose resistance is a quarter of the default clock wire's.

With leaf buffers driving about 12 flops, the tree needs four levels of
fan-out below a two-stage trunk. A large buffer (BUFx12f) driving 40 fF takes
about 44 ps at the slow corner, so six or seven stages and about 30 ps of wire
give an estimated insertion of 290 to 340 ps against the limit of 350 ps. The
insertion is measured at the first clock tree, and skew outside the schedule
must stay within 80 ps.

Skew schedule
~~~~~~~~~~~~~

The schedule advances the clock pins of the line-store macros and the
ping-pong write and read clocks by taking buffer stages out of their branches.
Port registers stay on the balanced tree, and further offsets come only from
path reports.

An advance made of missing stages scales with the cell delay. The kit's
buffers are 0.56 to 0.57 times as fast at the fast corner as at the slow one,
so an advance of 60 to 80 ps at the slow corner is 34 to 46 ps at the fast
corner. The schedule gives every offset at both corners, and routed arrivals
must land within 20 ps of it at each. It lists every sink that is offset by
more than 30 ps from the balanced tree, with its offsets and the path it
serves.

The advance adds to the read path's margin and is paid for by the short
address and write-data paths into the macros. Its main use is the hold check
at the macro inputs at the fast corner:

============================================================ ==============
Macro input hold and hold uncertainty                        58 ps
Skew outside the schedule (80 ps x 0.57)                     +46 ps
OCV on the clock branches                                    +10 ps
Advance of the macro clock                                   -34 to -46 ps
Launching scan flop clock-to-output                          -36 ps
Shortfall on the worst pin                                   32 to 44 ps
============================================================ ==============

A small delay cell (HB1xp67) adds about 14 ps at the fast corner when it
drives another, and about 30 ps when it drives a 5 fF macro pin, so two cells
cover the worst pin. The macros have 2,784 input pins with a hold check
(16 x 138 and 4 x 144). Even with two cells on every pin, the repair is
325 um2, 4.3% of the cell area, within the 10% hold-buffer limit. SLVT cells
are kept under 35% of the cells, with LVT as the first flavour.


Clock gates
~~~~~~~~~~~

Release 2.0 gates the clock of the registers that are clocked in every cycle
and load in few. In release 1.1 the workload run drew 164.8 mW, of which
136.4 mW were the macros' and 28.4 mW the standard cells': 13.4 mW in flops
and latches, 5.5 mW in the clock tree and 9.4 mW in combinational cells
(sign-off of flow run 25). The goal for release 2.0 is 24.5 mW of logic power
(``power_mw - macro_power_mw``) on the same run.

Earlier releases already gate the window rows (five gates on ``advance``),
the capture register of each line store and the APB shadow coefficients, one
gate per slot. ``scripts/flop_groups.py`` groups the flops of a sign-off's
power table by register and reads, from the workload's activity, how often
each flop's clock pin sees an edge and how often its output changes. On the
sign-off of flow run 25 these registers are clocked in every core cycle and
change in few:

============================================ ====== ======= ========= =========
Register                                     Flops  Power   Clocked   Q changes
                                                    (mW)    cycles    per cycle
============================================ ====== ======= ========= =========
``u_filter.bank``                            1,872  2.490   1.000     0.0000
``u_packer.beat_store``                      960    1.201   1.000     0.0100
``u_readout.u_fetch.slot_beat``              252    0.388   1.000     0.1565
``u_readout.u_fetch.west_pixels``,           240    0.508   1.000     0.3150
``east_pixels``
``u_packer.skid_beat``                       125    0.182   1.000     0.1091
``u_packer.out_beat``                        125    0.180   1.000     0.1091
``u_lsw.live_word``                          120    0.176   1.000     0.0815
``u_lsw.entry0``, ``entry1``                 244    0.338   1.000     0.0801
``u_timing`` loop settings, sample, terms    203    0.27    1.000     0 to 0.01
``u_timing.integ``, ``corr``, ``inc``,       130    0.17    1.000     0
``inc_sum``
============================================ ====== ======= ========= =========

A flop of the slow library draws about 1.3 uW at 1062.5 MHz when its clock
runs and its data stands still, and almost nothing when its clock stops. The
products, coefficients and adder registers of the filter change in about 40%
of cycles and are not gated.

These registers get a ``clock_gate`` (the kit's ICGx1), whose enable is the
register's load condition:

================================= ===== ===================================== ========== ==========
Register                          Gates Enable                                Enable     Saving
                                                                              (estimate) (estimate)
================================= ===== ===================================== ========== ==========
``u_filter.bank``                 12    core reset or ``frame_load``; one     0.0001     2.5 mW
                                        gate per phase and colour (156 flops)
``u_packer.beat_store``           32    ``px_valid`` and the write position   0.02       1.2 mW
                                        of that entry and slot (30 flops)
``u_packer.skid_beat``            1     a pop that the output slice can't     under 0.01 0.18 mW
                                        take (the skid's own load)
``u_readout.u_fetch.slot_beat``   2     an accepted fetch beat into that      0.1        0.35 mW
                                        slot (126 flops)
``u_lsw.entry0``, ``entry1``      1     the input port handshake (``push``)   0.17       0.28 mW
``u_lsw.live_word``               1     ``take``                              0.17       0.15 mW
``u_timing`` loop settings        1     core reset or ``loop_load``           0          0.14 mW
``u_timing`` sample and phase     1     the synchronized sample strobe        0.02       0.04 mW
``u_timing`` P and I terms        1     the registered strobe                 0.02       0.08 mW
================================= ===== ===================================== ========== ==========

The 52 gates take about 3,800 flops off the free-running tree, save an
estimated 4.9 mW of flop power and the enable multiplexers in front of them,
and cost about 0.1 mW of their own. Logic power should fall to about 23.5 mW
at 1062.5 MHz.
The enable shares are estimates from the stream rates of the workload; the
sign-off's activity gives each gate's enable share at its ``ENA`` pin, and
``runs/power_area.rst`` records them.

Two load conditions change with the gates, and neither changes an output:
the fetch slot loads only on an accepted beat (it loaded in every cycle with
``fbr_ready`` high, and a beat that is not accepted is never read), and the
skid register loads only when it becomes valid (it loaded in every cycle in
which it was empty, and it is read only while valid). Every other gated
register loads on the condition that it had. Of the gated registers only the
bank and the loop settings have a reset; they load it through the gate, so
their enables hold the core reset. The others had no reset in release 1.1
and have none now: the P and I terms, the sample, the fetch slots, the
packer's store and skid, and the writer's entries and live word are written
before they are read after a reset, and the valid, count and framing flags
that say so stay on the free tree.

These are left free: ``out_beat``, whose load condition is true in nearly
every cycle of the workload and whose contents reach ``fbo_data`` while
``fbo_valid`` is low, so a stricter enable would change an output;
``west_pixels`` and ``east_pixels``, which load in every cycle so that the
fetch decision drives the write's valid bit alone, and change in a third of
the cycles; the integrator, correction and increment, which load or clear
in every cycle while the loop is off.

Enable timing. A gate's latch closes at the rising edge of its own clock pin,
which comes earlier than the edge at its flops by the latency of the tree
below the gate, estimated at 60 to 90 ps at the slow corner. Every enable
comes from registers of the same clock through at most a decode and an AND,
except three that start at a stream port: ``fbi_valid`` (the writer's
entries), ``fbr_valid`` (the fetch slots) and ``fbo_ready`` (the skid):

============================================================ ==========
clk_core period                                              833.3 ps
Setup uncertainty                                            -30 ps
External delay of ``fbi_valid`` or ``fbr_valid``             -375 ps
Latency of the tree below the gate                           -90 ps
Gate setup (ICGx1, slow corner)                              -25 ps
Port register offset from the mean arrival                   -30 ps
OCV on the gate's clock branch                               -10 ps
Left for the input wire, the AND with the registered state   273 ps
============================================================ ==========

These enables are the same gate checks in the sign-off's timing as any other
path from the port, with no exception of their own. The gate replaces the
fan-out of ``fbi_valid`` and ``fbr_valid`` to the slices' load enables
(about 264 flops through three buffer stages in release 1.1), so the data
bits of those slices now carry only the port's wire and the flop's setup.

Where in the tree. Each gate is a node of clk_core's tree: the tree builder
sees its clock pin as a sink of the tree above and builds a tree of its own
below it, which it balances against the free branches. The placer puts each
gate near its flops. The bank's gates sit among the filter's coefficient
registers in the band, the packer's in the west zone, the fetch slot's at the
west end of the fetch pipeline, the writer's at the input slice and the
timing generator's in the southeast corner. The tree builder balances gated
against free branches coarsely. Insertion and the skew outside the schedule
(80 ps) are measured at every flop and macro clock pin, gated flops
included, after the tree and on the routed layout at both corners
(``check-clock-tree``), and the 30 ps rule of port registers holds for the
gated input slices too (``entry0``, ``entry1`` and the fetch slots take port
data; ``check-port-registers``).

Skew schedule. The schedule's sinks stay the 20 macro clock pins, which no
gate drives; no gated flop is scheduled, so every gated flop must stay on the
balanced tree, within the 80 ps of skew and within 30 ps of the register
mean. The advances are set by the flow from the macro paths as before (40 to
50 ps at the slow corner), the schedule file is written from the routed
arrivals (``make skew-schedule``), and routed arrivals must land within
20 ps of it at both corners. The macro inputs' hold at the fast corner is
judged on its own by the sign-off, so a smaller advance shows there.

Scan. The gated flops stay on their chains. Every gate's test enable is
``scan_en``, so in ``shift`` every gated flop is clocked in every shift cycle;
in capture the functional enable decides. The chains are stitched so that
the flops of one gate follow each other: a gate's flops take the curve
position of its first flop. A shift path then crosses between two branches
of the tree only at a gate's ends, where a step between differently timed
branches needs a hold buffer. The shift mode's timing and hold repair see the
gated clock paths, since the flow leaves ``scan_en`` free. What the resets
do in capture is the test program's choice; with the core reset held, the
bank and loop settings load their reset values in every capture.


Speed grade of release 3.0
--------------------------

Release 3.0 runs ``clk_core`` at 1200 MHz (833.33 ps) with the same 30 ps
setup and 8 ps hold uncertainty. The frame-buffer stream budgets scale to
375 ps (45% of the period), and every other clock, budget and target of the
specification stays as it is. Because every budget scales with the period, a
layout that meets this grade's timing also meets release 2.0's. The area and
power goals are the grade's own and are not release 2.0's.

Budget by class
~~~~~~~~~~~~~~~

The classes were budgeted on release 2.0's routed layout (flow run 27) with
the sign-off's parasitics at SS (``runs/worst_paths.rst``, section Budget at
1200 MHz). A register path loses 107.8 ps and a stream port path 58.8 ps,
since its external delay falls from 424 to 375 ps.

=============================== ========== ============ ============ =========================
Class                           Endpoints  Slack at     Slack at     Action
                                           941.18 ps    833.33 ps
=============================== ========== ============ ============ =========================
Filter products                 1,372      +32.9 ps     -75.0 ps     RTL: one compression tree
Filter compression tree         150        +51.3 ps     -56.5 ps     RTL: one compression tree
Filter rounding stage           37         +113.2 ps    +5.3 ps      RTL: fraction added early
NCO and loop                    374        +72.8 ps     -35.1 ps     RTL: top word by mask
Crossings into the core         2,060      +123.0 ps    +15.1 ps     layout
Stream port registers           644        +75.5 ps     +16.6 ps     layout
Line-store writer               358        +140.5 ps    +32.7 ps     layout
Readout fetch side              314        +151.5 ps    +43.7 ps     layout
Window shift registers          972        +177.8 ps    +69.9 ps     layout
Read through the 4:1 select     414        +194.1 ps    +86.2 ps     none
Read from the macros            546        +248.0 ps    +140.2 ps    none
Macro inputs                    2,364      +349.1 ps    +241.3 ps    none
=============================== ========== ============ ============ =========================

Only the filter and the NCO are short. Every other class keeps positive
slack on release 2.0's cells, and the layout flow sizes them for the new
period. The read through the 4:1 select and the NCO's add stay one cycle, as
the specification fixes them.

Filter pipeline
~~~~~~~~~~~~~~~

Release 2.0 multiplies each operand in two halves (bits 5 to 0 and 10 to 6),
registers 26 products per colour (1,365 flops), compresses them to a sum and a
carry (156 flops) and adds, rounds and saturates in the third stage. Each
multiplier ends in its own carry-propagate adder, and the products stage and
the tree stage each hold a full chain of 3:2 levels.

Release 3.0 drops the multipliers. Each colour's partial products, one row
of 12 bits for each operand bit and coefficient (130 rows at ``NCOEF`` 13,
sign bits inverted and the offsets folded into the rounding constant), feed
one column compression tree of full and half adders, which is worked out at
elaboration from the column heights. A half adder is used only where a
column would otherwise be too high for the levels left. The tree is cut
after its fourth and eighth levels, where the bit count has fallen from about
1,560 per colour to 324 and 87. The third stage finishes the tree and adds the
ten fraction columns, keeping their carry and whether they are zero (the tie).
The fourth adds the upper 16 columns with that carry, rounds a tie to even
and saturates.

================================ ============= =============
Stage                            Release 2.0   Release 3.0
================================ ============= =============
Taps and coefficients to         products      4 tree levels
Next                             tree to sum   4 tree levels
                                 and carry
Next                             add, round,   tree, fraction
                                 saturate      add
Last                             none          upper add, round,
                                               saturate
Pipeline flops (data)            1,551         1,356
Latency, taps to ``px_valid``    3 cycles      4 cycles
================================ ============= =============

The filter's latency is one cycle longer, so ``INFLIGHT`` in ``front_pkg``
grows from 5 to 6. The packer reserves two entries for every eight pixels in
flight, rounded up, which is still two, so the FIFO and its room rule do not
change. Every port behaves as before. A subframe beat leaves ``fbo_data`` one
core cycle later after the same input, and when ``fbo_ready`` stalls the
stream, ``fbi_ready`` can fall one cycle later. The order and content of every
transfer are unchanged, and the readout and timing generator are cycle for
cycle the same as in release 2.0 (``make lockstep``). A change of geometry or
coefficients takes effect at the output frame boundary, which also comes a
cycle later, so with ``clk_apb`` at 12 core cycles the commit's acknowledge
can reach the register file one ``clk_apb`` cycle later, and ``COMMIT_DONE``,
``IRQ_STATUS`` and ``apb_irq`` with it. A framing error counted one cycle
later can likewise show one ``clk_apb`` cycle later in ``COUNTS``.

The reset value of ``INC_NOM`` (0x01E51423) is one turn per 120 Hz frame at
1062.5 MHz and stays as it is, so after reset the tokens run at 135.5 Hz at
1200 MHz until software writes 0x01AD7F2A (specification, Registers). The
value is kept because a changed reset value would move every token of a
release 3.0 part against release 2.0.

NCO and loop
~~~~~~~~~~~~

The phase is a 48-bit accumulator whose top 16 bits waited for the carry of
the lower 32-bit add before an incrementer. In release 3.0 the bits of the top
word that flip on a carry are those below which the word is all ones, and
that mask comes from the register at the start of the cycle. The late carry
then meets one AND and one XOR. The token is the same carry ANDed with the
mask bit of bit 46. Synthesis rebuilds the lower add and the integrator's add
in its own way, so these keep their plain form.

RTL freeze
~~~~~~~~~~

Release 3.0's RTL is frozen at commit f758ef0 (the filter; the NCO at
05544ba). Its outline follows from its own synthesis at 52% utilization:
6,048 um2 of cells with every flop at its scan flop's area, 169 um2 of taps
and the same macros give a core of 273.02 x 210.06 um and a die of
277.344 x 214.380 um (59,457 um2). A later change of the RTL needs a reason
from a report, a review or a failing test.

Area and power
~~~~~~~~~~~~~~

The cell area goal rises from 7,350 to 7,700 um2 for the sizing that the
grade needs. The new filter has about 190 fewer pipeline flops than release
2.0's, and a first layout of the grade came out at 6,823 um2 of cells against
7,131 um2 for release 2.0's RTL at 1200 MHz (section Speed grade of the run
record). Logic power scales with the clock for the same energy per cycle,
which gives the goal of 27.7 mW (24.5 mW at 1062.5 MHz).

Power grid
----------

The grid has M1 rails, M5 and M6 straps, M7 only as via landings, and M8 and
M9 straps. The block's supply pins are its M9 straps. The supply pins of the
256x128 macro are M4 stripes across its width every 0.77 um, so an M5 strap
over the macro lands on every stripe. The 128x64 macro is only 8.36 um wide,
where the core's 5.4 um strap pitch leaves one strap of a net, so it has six
M5 straps of each net of its own at a pitch of 1.08 um
(``runs/ir_drop_grid.rst``).

==================== ====== ========== ================
Load                 Count  Power      Current at 0.7 V
==================== ====== ========== ================
fakeram_256x128      16     4.0 mW     5.7 mA each
fakeregfile_128x64   4      1.5 mW     2.1 mA each
All macros                  70 mW      100 mA
==================== ====== ========== ================

Static IR drop must stay within 2.5% of the supply on each rail, which is
17.5 mV at 0.7 V. Each macro row draws 46 mA, so the M5 and M6 straps run over
every macro and not only over the band. The cells' power is taken from the
activity of the workload run and added to the macro load when it is measured.


Spare cells
-----------

The base layers carry 50 groups of spare cells, so that a later functional
change can be made in the metal layers alone. None of them is in use. The
spares are created after global placement (``flow/spare_cells.tcl``), so the
outline and the floorplan utilization stay those of the frozen netlist (52%).

Contents of a group
~~~~~~~~~~~~~~~~~~~

A group holds the cells that the usual small fixes need. Gates are RVT,
which is the flavour of most of the design's logic (28,239 of 42,865 placed
cells in release 3.0). The flop is the LVT scan flop SDFHx1, which holds all
but 11 of the design's registers.

============ ========================= ====== ==============================================
Kind         Cell                      Count  Fix that it serves
============ ========================= ====== ==============================================
``inv``      ``INVx1_ASAP7_75t_R``     2      An inverted select, enable or flag
``nand2``    ``NAND2xp5_ASAP7_75t_R``  2      A term added to an enable or a condition
``nor2``     ``NOR2xp33_ASAP7_75t_R``  2      A term added to a clear or a stall
``aoi21``    ``AOI21xp5_ASAP7_75t_R``  1      A term added to an AND-OR condition
``oai21``    ``OAI21xp5_ASAP7_75t_R``  1      The same in the other polarity
``aoi22``    ``AOI22xp5_ASAP7_75t_R``  1      A 2:1 select, with an ``inv``
``xnor2``    ``XNOR2xp5_ASAP7_75t_R``  1      A compare bit
``buf``      ``BUFx2_ASAP7_75t_R``     1      A repeater on a long spare net
``flop``     ``SDFHx1_ASAP7_75t_L``    1      A flag delayed by a cycle, with an ``inv``
                                              after its ``QN``
``tielo``    ``TIELOx1_ASAP7_75t_R``   1      Holds every input of the group at 0
``tiehi``    ``TIEHIx1_ASAP7_75t_R``   1      A 1 for an input that a change needs
============ ========================= ====== ==============================================

Every input of a group, the flop's ``D``, ``SI`` and ``SE`` included, is
tied to the group's ``tielo`` cell, and every output is left open. The gates,
the tie cells and each group's tie net carry dont_touch, so repair never
resizes or removes them. The flop does not, because the tree builder stops
at a flop with dont_touch. Gates are named
``spare_<unit>_<group>_<kind>_<copy>`` (``spare_apb_3_nand2_1``), and the
flop and tie cells ``spare_<unit>_<group>_<kind>`` (``spare_apb_3_flop``), so
an ECO script finds a group's cells with ``get_cells spare_apb_3_*``.
``views/spare_groups.csv`` lists each group with its box and clock.

One group serves a change of up to about eleven gates with one compare bit
and one delayed flag, and two or three groups nearby can be combined. A
larger change needs new base layers, as ECO 1 of release 1.1 did, which
took 31 gates for each colour, 19 of them XOR2.

Number and place
~~~~~~~~~~~~~~~~

Groups go where fixes are likely. The control and register logic of the
timing generator, register file, readout, writer and packer gets one group
for every 80 to 270 registers, and the filter's arithmetic one for every
530. The window and the line stores' select and address registers get a few
groups each.

============== ========== ====== ================== ========================
Unit           Registers  Groups Registers a group  Farthest register from
                                                    a group (final layout)
============== ========== ====== ================== ========================
``u_timing``   406        5      81                 12.8 um
``u_apb``      2,154      8      269                18.5 um
``u_readout``  702        7      100                40.3 um
``u_lsw``      484        5      97                 12.8 um
``u_packer``   1,239      6      207                13.3 um
``u_window``   967        4      242                19.8 um
``u_filter``   3,724      7      532                22.5 um
``u_ls0``      138        2      69                 71.7 um
``u_ls1``      138        2      69                 44.5 um
``u_ls2``      138        2      69                 79.7 um
``u_ls3``      138        2      69                 40.9 um
All            10,228     50     205
============== ========== ====== ================== ========================

The register counts and distances are those of flow run 42, release 3.1's
layout. A distance runs from a register to the centre of the nearest group of
any unit on the final layout, as ``make handoff`` prints it
(``scripts/spare_groups.py``). The flow clusters each unit's registers at
their global placement into the unit's number of groups (k-means, started from
registers spread along the unit's longer side). Each group then takes the
place of one of its registers near the cluster's mean: among those within
10 um, the one whose 5 um bin holds the fewest cells, one group to a bin. That
site lies at least 3 um from a macro, the core edge, the keep-out and the soft
placement blockage of a macro channel, so no group sits in a channel, whose
tracks the line-store buses need, or in the keep-out. Detailed placement then
spreads the group's cells about 1 um round the site, so a cell can stand 2 um
from a macro.

In flow run 42 the clustering spends some groups on outlying registers.
Five groups serve fewer than 20 registers each, while ``spare_filter_5``
serves 796. The line stores' address and word registers sit beside their
macros along both rows, up to 80 um from a group, and the readout's mirror
side lies along the east edge, 40 um from a group, with one ``clk_mir`` flop
among all the groups.

On flow run 45, release 3.4's layout of ``sfg``, the farthest register of a
unit lies within 25 um of a group in every unit but the line stores (50 to
85 um, the farthest in ``u_ls2``) and the readout (44 um).

The 50 groups hold 700 cells of 60.5 um2, 1.6% of the placed cells and 0.9%
of the cell area of release 3.1 (flow run 42). With repair and the clock
tree, flow run 42's final layout fills 53.7% of the core, against 53.5% for
release 3.0.

Timing of a change
~~~~~~~~~~~~~~~~~~

A spare gate in a register's D path costs about 30 ps for one inverter 7 um
off the path and 80 to 140 ps for two gates 15 to 25 um off it, at the slow
corner (estimates of the review, *Saddleback-SFG design review*, S6). In
flow run 42, 859 registers have less than 150 ps of setup slack at SS,
among them the NCO and loop registers and the fetch slots. A change at such
a register will rarely fit in metal and needs new base layers. Every change
must be timed on its routed and extracted wires at SS and FF, in every unit,
before it is accepted.

ECO 2 of release 3.2 measured 65 ps at SS for two spare gates 3 um off the
path, and took its 16 gates and two flops from three groups, one of them 72 um
away, because only the ``u_apb`` groups have ``clk_apb`` flops
(``runs/eco2.rst``).

Metal-only change
~~~~~~~~~~~~~~~~~

A metal-only change is made with ``make metal-eco METAL_ECO_PATCH=FILE`` on
the final database of the release, and its layout is the flow variant
``metal_eco``. The patch rewires spare cells and nets with database commands
and frees the spares that it uses with ``use_spares``, which clears their
dont_touch and their tie net's. The stage routes only the nets whose pins
changed. It places, sizes and repairs nothing, and keeps the fill, so the
release that follows can be signed off with ``[frozen]`` and ``base_layers``
against this one. The post-route ECO stage of the normal flow repairs and
moves cells, so it must not be used for such a change.

Clock and scan of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each spare flop is clocked. Its ``CLK`` joins the root net of the clock that
most of its group's registers use, before the clock tree is built, so the tree
builder balances it with the other sinks (40 on ``clk_core``, 8 on ``clk_apb``
and one each on ``clk_mir`` and ``clk_act``). A change that uses the flop then
moves only data wires, and the flop's arrival is known from the release's own
timing. In flow run 42 this costs 50 sinks (0.5% of the tree's 10,286 flop
sinks) and three leaf buffers that drive only spare flops, about 83 uW at the
typical corner (estimate). A flop with its clock tied off would save that, but
a change would have to add a sink to a leaf of the tree in metal, which the
``[frozen]`` check's ``clock_tree`` item reports, and would need new hold and
skew figures.

The spare flop has only ``QN``. A delayed flag that must hold the RTL
register's value takes an inverter after ``QN``, or one before ``D`` and
one after ``QN`` where the polarity of both sides matters, which uses both
inverters of a group. The spare flops stay off the scan chains, so the 16
chains keep their count and lengths. Their inputs are tied, so their faults
cannot be tested and they add nothing to test coverage. A change that puts a
spare flop to use leaves it off the chains, with the reason in its record,
unless it also restitches a chain, whose new length and inversion the
layout records must then give.


Test
----

Flops are swapped for scan flops after the floorplan and stitched by location
after global placement into 16 chains that never mix clocks.

=========== ========== ==================== =======================
Chains      Clock      Flops (estimate)     Length each (estimate)
=========== ========== ==================== =======================
0 to 12     clk_core   8,700                670
13          clk_mir    150                  150
14          clk_apb    2,100                2,100
15          clk_act    40                   40
=========== ========== ==================== =======================

Chain 14 is the longest because the shadow coefficients sit on clk_apb, so a
scan load takes about 2,100 shift cycles (21 us at 100 MHz). Reset
synchronizers are left out of the chains, and no chain ends on a
synchronizer's first stage. The ASAP7 scan flop has only QN, so a chain may
invert, and its length and inversion are given in the layout records. Clock
gates take ``scan_en`` on their test enable. The spare flops stay off the
chains (section Spare cells).


Verification
------------

The reference model (``model/sfg_model.py``) follows the specification. It
covers the filter bit for bit, the packer's beat order and sideband, the
readout's acceptance and token rules with their counts, the timing loop and
the register file. You can check it with ``python3 -m pytest tests/test_model.py``.
``model/gen_cases.py`` writes the vectors in ``tests/cases/`` (a 16 x 8 frame
for each ``NCOEF`` from 7 to 13, with APB writes, input beats, output beats and
mirror pairs). Its ``--help`` gives the word layout of each file, and every
file names the command that made it.

The self-checking testbench runs the RTL in the runs below, each selected by
``+test=NAME``. The same runs serve both levels: the bench define
``SFG_W256`` makes the derivative the design under test, with its own
``ID``, and nothing else in the testbench depends on the level.

============== ==========================================================
Run            What it checks
============== ==========================================================
workload       Both streams ready on 3840-pixel lines, the throughput
               figure and the activity for power
stalls         Random valid and ready on all three streams against
               scoreboards for lost or repeated beats, in two rounds of
               their own geometry, coefficients and rates, with random
               register traffic and refused writes beside the frames
resets         Each reset alone and together, in mid-traffic, at its
               minimum length, with an access in the first cycle after it
readout        Token matching, dropped and repeated subframes, missed
               tokens, cuts (one of them with the next subframe held) and
               the seven-clock start
rewrite        Line-store rewrites with complementary data, and the
               packer's buffering with ``fbo_ready`` high 10 cycles in 32
frames         Single frames checked line by line, back-to-back frames
               with new coefficients and geometry, commits
loop           First the refusal cases (also ``+test=refusals`` alone):
               ``WRITE_REFUSED`` set by every refusal reason and by no
               good write or erroring read, W1C and reads back to back,
               the release probe, the other domains' resets, refused
               writes as an APB reset starts and in mid-traffic, a good
               write right behind a refused read, ``INC_MIN`` against
               every one-bit value, a shadow read set up in an APB reset,
               the first output beat 85 core cycles after ``fbi_sof``, the
               integrator's carries. Then the PI loop at its limits, the
               token spacing that the loop formulas predict after a burst
               of equal samples, and the exact edge of a token after a
               correction that needs bit 9 of the correction sum
smallest       First the word-slot cases (also ``+test=slots`` alone):
               back-to-back frames of 16 x 4, 24 x 6 and 16 x 6, output
               stalls from each cycle of a slot, input stalls from each
               cycle of two words, alone and before an output stall, and
               core resets with one beat of a word held, each followed by
               a good frame. Then the smallest geometry, 16 x 4
recovery       Commit through a core reset, a mirror reset with a full
               half, a late subframe and the one after it, and a core reset
               with no commit, filtered with the reset coefficients
crossings      Resets swept over the steps of each clock crossing (table
               below), exact token edges, a token miss that races an
               ``fbr_sof`` waiting in the fetch slice, and beats without
               ``fbr_sof`` while both halves are held, after the sample
               sweep so that their shows judge its token edges
rounding       Filter sums that land exactly on a tie, with q even and
               odd, at 0 and 1023, beyond both limits and in between, for
               each colour and phase bank, beside sums one off the tie
============== ==========================================================

In every run the testbench also checks ``apb_irq`` one ``clk_apb`` cycle after
``WRITE_REFUSED`` and its enable, that ``apb_prdata`` and ``apb_pslverr``
change only at the edge that ends a setup phase or while ``apb_pready`` is
low, and that ``fbo_data`` holds the last beat out of the output FIFO while
``fbo_valid`` is low and the pipeline is empty. The frame start latency and
the held output data are properties of this implementation, not of the
specification, so a pipeline change must update them.

The workload run prints ``FIGURE filter_mpix_per_s N``, the pixels accepted by
the filter over four whole consecutive lines inside a frame (15,360 pixels)
divided by the elapsed core time. At 833.33 ps without a bubble it reads
1200.00. One bubble gives 1199.92 and two give 1199.84, so the limit of
1199.9 allows exactly one bubble in the four lines, as 1062.4 did at
941.18 ps. The testbench's own check stays at 1062.4 and allows about 1,990
bubbles at the new period, so only the sign-off's limit on the figure holds
the rate to one bubble.

The rewrite run measures the same rate over four 512-pixel lines while
``fbo_ready`` is high for 10 cycles in every 32. This rule comes from the
packer's sizing and not from the specification. The packer holds eight beats
and keeps two for the pixels in flight, so 22 cycles without ``fbo_ready``,
five and a half beats, must pass without a bubble. Over 2,048 pixels one
bubble reads 1061.98 at 941.18 ps, so the limit of 1062.4 allows none. At
833.33 ps the same limit allows about 260 bubbles, because it is a rate and
was not scaled with the period. The extra testbench repeats the case at the
grade's period and counts bubbles instead (section Speed grade of release
3.0).

Reset timing
~~~~~~~~~~~~

A domain enters and leaves reset on the second or third edge after its pin
changes. The testbench judges every ready and valid output, ``apb_pready``
and the hold rule of ``fbo_valid`` up to the edge at which the domain enters
reset, and accepts the change on either edge. After every reset an access is
made in the first cycle in which the port can take it: the first APB read
after an APB reset, and an input beat and a fetch beat that wait across a
core reset. The input beat has no ``fbi_sof`` and counts as a framing error,
and the fetch beat must be discarded without a count.

At the end of an APB reset the testbench follows both exit edges. For each
one it expects ``apb_pready`` = 0 in the first cycle out of reset exactly when
``apb_psel`` was 1 in the last reset cycle, and 1 otherwise, and it fails when
neither exit explains what it saw. The resets run puts these accesses in
progress at the end of an APB reset, and checks each one after its wait:

* a ``WIDTH`` read and a ``WIDTH`` write of 16 with the setup phase in the last
  reset cycle, and a ``HEIGHT`` read one cycle later, which must not wait
  when the domain left reset on the second edge;
* a ``HEIGHT`` write of 7 there, which must be refused with ``apb_pslverr``;
* an ``INC_MIN`` write whose setup phase comes two cycles before the pin
  rises, so that it waits in its access phase through the end of the reset.

Token edges are known after a core reset only to within the reset and commit
latencies, so the testbench first allows a window of 2 to 8 core cycles. The
crossings run then fixes the exact edge of token 1. It sends one-beat
subframes of index 2 in every cycle around that token, and each is dropped
but the first one after the token's edge, which token 2 then shows. From then
on each token is placed within one core cycle, and the seven-clock start is
counted from its latest edge, also after a mirror reset.

The loop run places one token on its exact edge from the phase itself. After
a core reset with a commit pending, the loop settings load on the first edge
out of reset, so the phase adds the reset increment four times and then
``INC_NOM``. A fast epoch with the same settings, probed as above, gives the
offset between that phase count and the probes' edge count. In the second
epoch ``KP`` and ``KI`` are 0, ``INC_NOM`` is 512 below ``INC_MAX`` and one
sample with an error of 262 gives a correction of 524. The loop formulas then
hold the increment at ``INC_MAX`` from 6 cycles after the sample is taken.
Without bit 9 of the correction it would stay about 500 lower, and token 1
would lose about a quarter of an increment. ``INC_MAX`` is chosen near 2^28.5
so that the quarter turn falls a twentieth to a tenth of an increment past a
core edge, and the probes must find token 1 on exactly that edge. A commit of a
faster ``INC_NOM`` then brings token 2, which shows the probe, about 16,000
cycles later.

The table gives, for each crossing, the cases that put a reset of either
domain in each cycle of the transfer.

=========================== ================================================== ============
Crossing                    Reset cases                                        Run
=========================== ================================================== ============
Commit request and          APB reset entering at each core cycle around the   crossings
acknowledge                 frame boundary at which the core takes a pending
                            commit (12 steps of one core cycle)
\                           Core reset 2 to 67 ns after the ``COMMIT`` write,  crossings
                            in 5 ns steps, with the writer between frames
\                           APB reset and core reset with a commit pending in  recovery
                            mid-frame
Sample toggle               Actuator reset entering around the last of three   crossings
                            samples, at six positions
\                           Actuator reset between samples, three positions    resets
\                           Actuator reset pin half a ``clk_act`` cycle before crossings
                            and after the last of three samples, with an
                            error under 48 lowering the increment
\                           Core reset pin in each of six core cycles, from 4  crossings
                            before to 1 after the first core edge that follows
                            a sample's ``clk_act`` edge
Start token with index      Core reset 0 to 5 core cycles and mirror reset 0   resets
                            to 5 ``clk_mir`` cycles after a token (seed 1 the
                            even steps, seed 2 the odd ones)
Half handover               Core and mirror resets 0 to 8 core cycles after    crossings
                            the last beat of a one-half subframe
\                           Mirror reset with both halves full                 recovery
Release and miss            Mirror and core resets from six pairs before the   crossings
                            end of a show to its last pair
\                           Core and mirror resets 0 to 5 cycles after a       resets
                            missed token
\                           Token miss while an accepted ``fbr_sof`` waits in  crossings
                            the fetch slice
Gray counts                 APB reset 0 to 5 ``clk_apb`` cycles after a        resets
                            framing error (seeds as above)
\                           Core reset 0 to 5 ``clk_apb`` cycles after a       crossings
                            framing error
\                           Mirror reset 0 to 5 ``clk_mir`` cycles after a     resets
                            missed token
=========================== ================================================== ============

The last two sample rows judge the loop from the token edges. A false
sample from an actuator reset at the last sample repeats a position that is
only 2 or 3 ``clk_act`` cycles old, about 100 phase units at an increment near
2^32, so its error lies about 100 below the good samples' error of 64. With
``KP`` = 15 and ``INC_NOM`` = ``INC_MAX`` - (48 << 15), every good sample holds
the increment at ``INC_MAX``, and a sample with an error below 48 lowers it, the
false one by at least 69 << 15 (80 << 15 at 833.33 ps, where the sample is
at least 96 core cycles old). A token 1.9 quarter turns after the reset is
then at least 16 core cycles late. The testbench plans a show at every token
up to the first one that far after the reset, and the seven-clock start of
that show judges it. The six positions of the older row keep the increment at
``INC_MAX`` for any positive error and would not see such a sample. Nor would
the resets run's actuator cases, unless the toggle is 1 at the reset and the
stale position lies behind the phase.

In the core reset row ``KP`` and ``KI`` are 15, ``INC_NOM`` is 0xF0000000 and
the sample's position is 0x6000, about 0x1A00 ahead of the phase. The reset
must clear the loop, so token 1 of the next epoch must come at ``INC_NOM``. A
sample that survived the reset would raise the increment to ``INC_MAX`` and
bring token 1 about 1,100 core cycles early. The domain enters reset on the
second or third edge after the pin falls, so the six steps put the first reset
edge on the synchronizer's two stages and on the capture for either entry
edge. The loop stages after the capture are left out, since each step costs a
quarter turn of simulated time and the bench runs must stay within their time
budget. A false sample that crosses in the first core cycle after the reset is
not seen by this row either. ``KP`` and ``KI`` are still 0 when its terms are
formed, so it moves the increment by at most 2^17, which no token edge shows
within the run.

The extra testbench's ``reset_loop`` run covers that case. It ends a core
reset with a sample at each stage of its crossing, from two core edges after
the exit to four before it and one before the reset, and lets a commit turn
the loop on (``KP`` = ``KI`` = 15) 2 to 5 core cycles after the exit, which
are the earliest cycles that a pending commit reaches. Every sample from
before the reset carries an error of -32768. About 3,800 core cycles later a
probe sample 0x7FFF ahead of the phase raises the increment to ``INC_MAX``
and brings token 1 inside a window that the run computes. A stale correction
left by a sample from before the reset would make the phase lag, wrap the
probe's error negative and hold the increment at ``INC_MIN``, so token 1
would not come. Release 3.0's RTL passes, and a planted fault that clears the
sample synchronizer's reference flop on a core reset fails.

A core reset can find a commit complete when the register file has not yet
seen the reset as ``COMMIT_DONE`` is set. The crossings run measures when
``COMMIT_DONE`` is set from the rise of ``apb_irq`` with only that interrupt
enabled, one ``clk_apb`` period before the rise, since ``apb_irq`` is driven
on the edge after ``IRQ_STATUS`` changes. It then judges each case as follows.

* Set 3 ``clk_core`` and 3 ``clk_apb`` periods (32.5 ns at 833.33 ps) or more after the reset
  pin fell, the commit must be in force: a frame sent after ``COMMIT_DONE`` is
  filtered with the committed set.
* Set sooner, ``COMMIT_DONE`` means that the core found the commit complete,
  because a commit taken again completes only after the reset, which lasts
  at least 48 ``clk_core`` and 4 ``clk_apb`` cycles (40 ns at 833.33 ps). ``CTRL`` must then read 0, and the first row of a 32-pixel
  frame must count one framing error, which shows the reset geometry of 3840
  pixels. The testbench then commits again through a core reset and checks a
  frame.

The case clears ``COMMIT_DONE`` after its first rise, and a second rise of
``apb_irq`` for the same commit fails it. The same rule holds in every run.
The testbench allows one set of ``COMMIT_DONE`` for each ``COMMIT`` write, and a
set that an ``IRQ_STATUS`` read or a rise of ``apb_irq`` with only that
interrupt enabled shows after the bit was cleared counts against it. An APB
reset withdraws the allowance, since ``COMMIT_DONE`` is not set for a commit
that such a reset meets.

In the crossings run at 833.33 ps (sign-off of flow run 30), resets 2 to
37 ns after the ``COMMIT`` write saw ``COMMIT_DONE`` 98 to 103 ns after the pin
fell, with the commit in force. Resets 42 to 57 ns after the write saw it 18
to 3 ns after the pin fell, and the core at its reset values. Resets 62 and
67 ns after the write came after ``COMMIT_DONE``. No case fell near the
32.5 ns edge of the window.

No listed run fails, so the testbench has no misses run.

Derivative with 256-bit line stores
-----------------------------------

The level ``sfg_w256`` builds the line stores from 256 x 256 single-port
macros for a chip that offers no other memory. Its ports, clocks, modes,
registers and function are those of ``sfg``, with the ``ID`` value and the
port timing that the specification lists (interface, section Level
sfg_w256). It meets release 3.0's grade in release 3.2's outline
(277.344 x 214.380 um), so it takes the same slot of the chip. Its RTL lives
in its own files (``sfg_w256``, ``lsw_w256``, ``line_store_w256``,
``window_w256``, ``sram_sp_256x256``), its design description is
``design_w256.json`` and its sign-off configuration
``signoff/sfg_w256.toml``, so nothing that ``sfg``'s builds read changes.
The register file takes the ``ID`` as a parameter whose default is
``sfg``'s value.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Wrapper
     - Use
   * - Line stores 0 to 3
     - fakeram7_256x256 (33.25 x 84.0 um)
     - 8
     - ``sram_sp_256x256``
     - 512 words of eight pixels (bits 239 to 0, bits 255 to 240 written 0),
       a line of up to 4096 pixels
   * - Ping-pong buffer
     - fakeregfile_128x64 (8.36 x 33.6 um)
     - 4
     - ``sram_2c_128x64``
     - as in ``sfg``

Words 256m to 256m+255 lie in macro m of a store. The 8 macros take
22,344 um2 against 22,472 um2 for the 16 of ``sfg``. The installed
256 x 256 model ORs new data into the old word like the 256 x 128 one, so
the project has its own model (``models/fakeram7_256x256.v``) with plain
writes and read data that is unknown except in the cycle after a read. The
macro has a typical view only, and the sign-off derates it by 10% as the
others.

Writer and word slot
~~~~~~~~~~~~~~~~~~~~

A word of eight pixels is two input beats, and its slot is eight advances
(phases 0 to 7). Phase 0 reads all four stores at the slot's word, phase 1
captures the four words through the 2:1 macro select, and phase 2 writes the
captured words of stores 0 to 2 into stores 1 to 3, as in ``sfg``. The
window takes pixel k of the captured words at phase k + 2 (mod 8), so
pixels 6 and 7 are taken at phases 0 and 1 of the next slot, just before
the next capture replaces the word.

The live row is never stored before it reaches the window. The input slice
has three entries, which hold the current slot's two beats and at most the
next slot's first. The first beat gives the live pixels of phases 2 to 5
and the second those of phases 6 and 7. At phase 7 both beats stand in the
slice, so line store 0 writes the live word straight from their two entries
in that cycle, and both leave the slice. A 60-bit tail register keeps
pixels 6 and 7 for phases 0 and 1 of the next slot. An advance waits only
for the beat that its own phase needs. This is the fix of review finding
D1: a write two cycles after the read would wait for a beat that the full
slice cannot take, and the window would stop at the first word edge.

The third entry gives the next slot's first beat as much time to arrive as
``sfg``'s slice gives its beat (review finding D4). With two entries a beat
could enter only once the slot before had let go of both, and a source that
offers a beat in half of its cycles lost 1.5% of the advances against
``sfg``'s 0.1%. With three it loses 0.11% (33 against ``sfg``'s 28 in
30,725 advances of six 3840-pixel rows, in a simulation of the writer
alone), and a source that is always valid loses none.

============ ======================== ================================ ==============================
Phase        Line stores              Live pixel                       Slice
============ ======================== ================================ ==============================
0            read word c              pixel 6 of word c-1 (tail)       takes beat 2c+1
1            capture (re-read if      pixel 7 of word c-1 (tail)       takes beat 2c+2
             stalled)
2            write stores 1 to 3      pixel 0 (first beat)
3 to 5                                pixels 1 to 3 (first beat)
6                                     pixel 4 (second beat)
7            write store 0            pixel 5 (second beat), pixels    both beats leave
                                      6 and 7 into the tail
============ ======================== ================================ ==============================

The table holds for an input that is always valid. Each beat's framing is
judged as it leaves the window's use of the slice: the first beat at
phase 5, after its last pixel, and the second at phase 7, when line store 0
writes the word. A framing error therefore counts up to four advances later
than on ``sfg``, which is four core cycles while ``fbo_ready`` stays 1.

Word edges, line ends and short lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Across a word edge the window needs pixel x + 2 of the next word at phase 2
of its slot, one cycle after the capture. The slots of a line follow each
other without a gap, so a line end is a word edge at which the column count
wraps to 0 and the next row's word 0 is read at phase 0. The window clamps
the taps at the side edges by the centre's column flags, as in ``sfg``. The
shortest line of 16 pixels is two slots: the two words alternate at
addresses 0 and 1 of macro 0, and every read still comes one cycle before
its capture and two before its first pixel. After the last row, two flush
rows take the live pixels from line store 0's words, which replicates the
bottom row. A stall in any phase holds the window, the slot and the slice,
and a stalled capture repeats its read. A core reset with one beat of a word
in the slice empties the slice and returns the writer to its wait for
``fbi_sof``.

Floorplan
~~~~~~~~~

Each line store is one facing pair, its two macros mirrored with both pin
edges on one channel. A pair exchanges about 2 x 491 signals with the band
(240 read and 240 write bits, eight address bits, enable, write enable and
clock), and 2 x 16 write-data pins are tied low inside the channel. The
channel's vertical layers give 667 tracks on M3, 500 on M5 and 375 on M7 in
24 um, about 1,540 in all, so the pair's signals fill about 64% of them,
against 69% in ``sfg``'s 12 um channels. A pair is 2 x 33.25 + 24 = 90.5 um
wide, and a row of two pairs with a 12 um gap between them is 193 um, which
leaves a west zone of about 50 um before the rows end 2 um west of the keep-out.

The north row holds line stores 0 and 1 from west to east and the south row
holds line store 2 under 1 and line store 3 under 0, so the chain of
rewrites runs round the band as in ``sfg``. South-row macros are flipped so
that their read-data pins face the band. The 2:1 select and the capture
registers of a store sit at its channel's mouth. The clk_core trunk reaches
the band through the gap between the two south pairs. Release 3.2's clk_core
pin stands at x = 130.716 um, 8 um west of the middle of the south edge
(review finding D3), so a gap over it would have to be 28 um wide. With
28 um the capture registers spread into the gaps beside their own macros,
and the global route overflowed on 8 edges at the channel mouths. The gap
is therefore 12 um, and clk_core and ``rst_core_n`` move 18.2 um east
along the south edge into it (x = 148.925 um for clk_core, 10.3 um east of
the middle). Every other pin, the ping-pong column and the keep-out keep
``sfg``'s places, and the integration notes list the two moves.

Rows stop 3 um from every macro side, against 1 um in ``sfg``: with 1 um
five edges along the wide macros' sides overflowed at global route. The
global route keeps 20% of M5 and 15% of M7 in reserve for the detailed
router, against the platform's 25%, since the buses leave the channels on
the vertical layers, and at the platform's figures one edge at line store
2's channel mouth stayed one track over the reserve.

Clock tree and skew schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's tree is built as ``sfg``'s, from its own paths. Its
schedule advances the eight line-store clock pins and the four ping-pong
write clocks by 45 ps at the slow corner, from the line-store paths at
placement: with the advance, the tightest macro input keeps 32 ps of setup
at SS and 4 ps of hold at FF before repair, so a larger advance would cost
the setup and a smaller one the hold. The advance shrinks to about 0.6 of
itself at the fast corner, as in ``sfg``. The macro inputs that need hold
buffers are about 2,600 (8 x 250 line-store inputs and 4 x 144 ping-pong
inputs), and at two delay cells a pin they take about 300 um2, 4.8% of the
cell area. The schedule (``doc/skew_schedule_w256.csv``, written by ``make
LEVEL=sfg_w256 skew-schedule`` from the routed layout) lists each scheduled
sink with its offsets at both corners and the path it serves.

Spare cells
~~~~~~~~~~~

The derivative has 50 groups of spare cells, as ``sfg``, and mends finding
S9 of ``sfg``: before the groups are shared among the units, a first pass
places groups, clock by clock, where they bring the most registers within
reach of a spare flop of their own clock. The reach is 55 um, since groups
keep 3 um off the macros and out of the channels, so the far end of the
northeast channel lies about 53 um from the nearest allowed site.
``make LEVEL=sfg_w256 spare-reach`` measures it on the layout.

The outline holds the derivative at about 52% starting utilization. The
eight wide macros take 128 um2 less than ``sfg``'s sixteen, and the logic
is a little larger, since the capture registers are twice as wide and the
window picks one of eight pixels instead of four. With the first synthesis
(34,421 cells, 10,640 flops, 6,230 um2 with every flop at its scan flop's
area), 169 um2 of taps and 23,468 um2 of macros, the core of
273.024 x 210.06 um starts at 52.1% (review finding D6).

Read path and power
~~~~~~~~~~~~~~~~~~~

The read path is the derated macro read (240 ps), one 2:1 select level and
at most about 60 um of wire from the far macro's pins to the capture flops
at the channel mouth, which is no more than ``sfg``'s 4:1 select. With the
787 ps that a core cycle leaves, the estimate keeps about 400 ps.

Static IR drop counts 8 mW for each 256 x 256 macro, the same power per bit
as the 256 x 128 macro, so the macros draw 70 mW in all, as in ``sfg``.
Each supply pin of the wide macro is an M4 stripe across its width, so the
M5 straps over the macros land on every stripe as in ``sfg``.

Cells
~~~~~

The estimate before synthesis is about 35,500 cells after synthesis,
1,500 more than ``sfg``'s 34,003: 960 capture flops instead of 480, the
eight-to-one pixel pick of the five window rows, and the 60-bit tail, less
``sfg``'s 120-bit live word. With scan, the tree and repair that gives about
46,000 placed cells, under the limit of 100,000.

The first synthesis gave 34,421 cells and 10,640 flops, 1,100 cells under
the estimate. The third slice entry (finding D4) brought it to 35,531 cells and 10,762 flops
(35,519 in the sign-off's count), and flow run 44 places 44,537 cells with
its 700 spare cells.


Measured figures
----------------

The figures of release 3.0 come from flow run 35 (commit 52d595c), with the
sign-off run recorded in ``runs/signoff.csv`` and the project's checks on
the same layout; release 2.0's (flow run 27, 1062.5 MHz) are beside them.
Release 3.0 is signed off at commit e0ef4af, whose testbench repeats its
status read (``runs/release_3.0.rst``).

============================== ================= ============== ============== =====================
Figure                         Limit             Release 3.0    Release 2.0    Run
============================== ================= ============== ============== =====================
Cells after synthesis          100,000           34,003         37,779         sign-off
Placed cells, ties included                      42,865         46,799         sign-off
Cell area                      3.0: 7,700 um2    6,831 um2      7,160 um2      sign-off
Logic power, workload          3.0: 27.7 mW      20.4 mW        20.2 mW        sign-off ``power``
Utilization at the floorplan   52%               52.2%          52.2%          ``check-cells``
clk_core setup WNS, SS         0                 +35.9 ps       +32.9 ps       sign-off ``slack``
Hold WNS, SS and FF            0                 +38.0, +13.7   +36.8, +13.6   sign-off ``slack``
Insertion delay, clk_core      350 ps            266.9 ps       271.8 ps       ``check-clock-tree``
Skew outside the schedule      80 ps             23.1 ps        42.8 ps        ``check-clock-tree``
Schedule error, SS and FF      20 ps             2.9 ps         1.3 ps         ``check-clock-tree``
Hold-buffer area               10% of cells      3.85%          3.62%          ``check-cells``
SLVT share                     35% of cells      1.7%           8.9%           ``check-cells``
Static IR drop                 2.5% per rail     1.63%          2.27%          sign-off ``ir``
filter_mpix_per_s              3.0: 1199.9       1200.0         1062.5         ``+test=workload``
============================== ================= ============== ============== =====================

Figures that pass through the SRAM macros rest on their typical-only timing
views and are estimates.
