Saddleback-SFG project checks
=============================

The sign-off command judges the function, logic, timing and layout of ``sfg``
and of its derivative ``sfg_w256`` (see *Saddleback-SFG design plan* for the targets). A few targets of the
specification are outside what it measures, and the project checks them with
its own short scripts. Each script prints its progress and one line per rule
with PASS or FAIL, and exits with 1 when a rule fails or when it cannot run.

``make signoff`` builds the flow to GDS and the hand-off views, runs the
sign-off command with ``--record`` and then every check below. It fails when
either fails. You can run the checks alone with ``make pd-checks`` once the
flow has finished. They read the layout as it stands and never start the
flow, so you can point them at an earlier stage with ``CHECK_DEF`` and
``CHECK_NETLIST``, for example
``make check-clock-tree CHECK_DEF=build/flow/results/asap7/sfg/base/4_cts.def``.


Checks
------

======================== =================================== ===============================================
Make target              Script                              Rule
======================== =================================== ===============================================
``check-clock-tree``     ``scripts/clock_sinks.tcl``,        Insertion of ``clk_core`` at most 350 ps at
                         ``scripts/check_clock_tree.py``     the slow corner. Skew of the sinks outside the
                                                             schedule at most 80 ps, and every scheduled
                                                             sink within 20 ps of its offset, at the slow
                                                             and the fast corner.
``check-port-registers`` ``scripts/clock_sinks.tcl``,        Registers on port paths within 30 ps of the
                         ``scripts/check_port_registers.py`` mean arrival of their clock, for every clock
                                                             at the slow and the fast corner.
``check-cells``          ``scripts/check_cells.py``          Hold buffers under 10% of the cell area, SLVT
                                                             at most 35% of the cells, die equal to the
                                                             frozen outline, core 1.3:1 within 0.05, and
                                                             52% utilization within 3 points at the
                                                             floorplan, scan flops counted.
``check-keepout``        ``scripts/check_keepout.py``        No cell, signal wire or via, supply shape or
                                                             pin below M6 overlaps the 30 x 30 um keep-out
                                                             of the final DEF, and the DEF blocks M1 to M5
                                                             over it.
``check-abstract``       ``scripts/check_abstract.py``       The abstract has the outline and every pin of
                                                             the final DEF, nothing in the keep-out below
                                                             M6, and obstructions over the rest of the
                                                             outline on every layer that the block uses.
``check-liberty``        ``scripts/check_liberty.py``,       Setup and hold of each input port,
                         ``scripts/check_liberty_ports.tcl`` clock-to-output of each port group, and the
                                                             clock pin loads, of each timing view within
                                                             8 ps and 1% of the layout's at the same
                                                             corner.
``check-scan``           ``scripts/scan_chains.py``,         Every one of the 16 chains shifts a random
                         ``tests/netlist/scan_shift_tb.sv``  pattern from ``scan_in`` to ``scan_out`` in the
                                                             final netlist.
``check-reset-x``        ``tests/netlist/reset_x_tb.sv``     No control output is unknown after every
                                                             domain has been reset.
======================== =================================== ===============================================

Static IR drop is judged by the sign-off's ``ir`` check, so the project has no
script of its own for it.


Clock tree
----------

``scripts/clock_sinks.tcl`` runs in OpenROAD once for each corner, reads the
final DEF with that corner's libraries and the functional constraints, and
writes the rising-edge arrival at the clock pin of every edge-triggered
register and macro of the four clocks. The ping-pong macros' write clocks
have no timing check of their own and are added as ``macro_clock`` sinks.
The tree check takes the ``clk_core`` sinks. Arrivals count from the clock's
pin on the block and are read without the 5% OCV derates, which belong to
slack. The parasitics are the sign-off's extraction
(``build/signoff/sfg/parasitics/SS.spef`` and ``FF.spef``) once a sign-off run
has left it, else an extraction of the routed wires, else a placement
estimate, and the table's first line says which.

The balanced tree is the mean arrival of the ``clk_core`` flops, with the
macros left out, at each corner. A sink's offset is that mean less its
arrival, so an advanced sink has a positive offset. The schedule is read from
``doc/skew_schedule.csv`` (``SKEW_SCHEDULE``), which ``make skew-schedule``
writes, and these of its columns are used:

=================== ==========================================================
Column              Content
=================== ==========================================================
``sink``            Clock pin, as ``u_ls0.u_ram0.u_macro/clk``. A ``*`` matches
                    any text, and no sink may be matched by two rows.
``offset_slow_ps``  Offset at the slow corner in ps, positive for an advance
``offset_fast_ps``  Offset at the fast corner in ps
``path``            The path that the offset serves
=================== ==========================================================

Lines that start with ``#`` are comments. A row that matches no sink fails
the check, and so does a missing schedule.


Port registers
--------------

The port budgets count from the mean clock arrival at the registers, so a
register on a port path that is far from that mean takes or gives away part
of the budget. ``scripts/check_port_registers.py`` reads the tables that
``clock_sinks.tcl`` writes, which hold every register clock pin of all four
clocks. A register is on a port path when an input of the frame-buffer
streams, the actuator samples or the register interface reaches it through
logic alone, or when it reaches an output of those interfaces or of the
mirror output in the same way. Clock, reset and scan ports are left out. The
mean counts every register clock pin of the clock, macros included, as the
port budgets do.

Note that the sign-off's ``clocks`` check holds these registers to 5% of the
period or 30 ps, whichever is larger, which is 47 ps for ``clk_core``. The
specification's 30 ps is checked here.


Cell budgets and outline
------------------------

``scripts/check_cells.py`` counts the standard cells of the final DEF, with
taps, fill and decap cells left out. A hold buffer is a cell whose instance
name is ``hold`` and a number, which is how the router's hold repair names
the buffers that it inserts, or any delay cell (``HB1`` to ``HB4``). The
buffers of the skew schedule (``sched_*``) and of setup repair are not hold
buffers. The SLVT share is the number of ``_SL`` cells over all standard
cells. The outline rules read the floorplan DEF (``2_floorplan.def``), where
every flop is already a scan flop, and ``flow/outline.mk``, and the final
utilization is printed for information, with the placed cells and cell area
with and without the spare cells (``spare_*``).


Floorplan and spare cells
-------------------------

``scripts/check_floorplan.py`` (``make ci-floorplan``, which CI runs on the
placed design) holds the floorplan DEF and the placed DEF to the plan: the
outline and utilization, the keep-out, pin sides and layers, the macros'
places and orientations, the scan chains and enables, and the routing
layers of ``flow/config.mk``. For the spare cells it checks that every group
of ``SFG_SPARE_GROUPS`` holds exactly the cells of ``SFG_SPARE_KINDS`` with
its flop and tie cells, that every input is on the group's tie-low cell and
the flop's clock on a clock port, that every output is open, and that no
spare cell is unplaced or overlaps the keep-out or a placement blockage (the
macro channels). The spare flops are left out of its scan rules.


Scan shift
----------

``scripts/scan_chains.py`` traces each chain in the final netlist from
``scan_in[i]`` through buffers, inverters and ``SI`` pins to ``scan_out[i]``.
It fails on a chain that branches, ends elsewhere or visits a flop twice, and
on a scan flop that is on no chain, spare flops (``spare_*``) aside. It writes the length of each chain and
whether its output is inverted (every ``SDFH`` stage inverts, since the cell
has only ``QN``) into an include for the testbench.

The testbench drives every clock port with one 100 MHz shift clock and holds
``scan_en`` and ``scan_mode`` at 1. It shifts twice the longest chain of
random bits into all 16 chains at once and compares each ``scan_out`` with
the bit that entered its chain as many cycles earlier as the chain is long.

The simulator runs the netlist in four states with the kit's cell models and
without their timing. ``scripts/sim_cells.py`` makes a run-time copy of the
models with the names of every flavour and gives each flop output a delay of
10 ps. The clock tree has no delay in this simulation, so without it the
result of each edge would depend on the order in which the simulator
evaluates the tree's buffers. The netlist after clock tree synthesis also
shifts correctly without the delay, and the delay is kept for later trees.
Taps, fill and decap cells get empty models.


Four-state reset
----------------

The testbench runs the four functional clocks at their periods with
``scan_en`` and ``scan_mode`` at 0 and every input at 0. All four resets are
held low for 200 ns, which covers the longest minimum reset length of the
specification (4 ``clk_act`` cycles), and then released together. From 160 ns
after the release (four ``clk_act`` cycles, when every domain has left reset)
it samples these outputs at each falling edge of ``clk_core`` for 2 us, and
fails when any of them is X or Z:

=============================== =====================================
Stream                          Outputs
=============================== =====================================
Frame input                     ``fbi_ready``
Subframe output                 ``fbo_valid``, ``fbo_sof``, ``fbo_eol``,
                                ``fbo_sub``
Readout fetch                   ``fbr_ready``
Mirror output                   ``mir_valid``, ``mir_sol``, ``mir_sof``,
                                ``mir_sub``
Register interface              ``apb_pready``, ``apb_pslverr``,
                                ``apb_irq``
=============================== =====================================


Bad inputs
----------

``make check-cases`` runs each check on an input that must fail, and fails
itself if any check passes it:

================================================ =================================================
Input                                            Expected failures
================================================ =================================================
``tests/cases/cells_over_budget.def``            Hold buffers at 14% of the cell area, 47% SLVT
                                                 cells, and a die that is not the frozen outline
``tests/cases/clock_arrivals_slow.tsv``,         Insertion of 360 ps at the slow corner, 90 ps of
``tests/cases/clock_arrivals_fast.tsv``,         skew at the fast corner, and macros 30 ps off
``tests/cases/skew_schedule.csv``                their fast-corner offset. A port register
                                                 39 ps from the mean at the slow corner and
                                                 53 ps at the fast one.
Final DEF copy with a planted M3 wire            A signal wire on M3 in the middle of the
(``tests/layout/break_def.py``)                  keep-out, which ``check-keepout`` finds
Netlist copy with chain 5 cut                    The middle flop of chain 5 has its ``SI`` tied
(``tests/netlist/break_netlist.py``)             low, and chain 5 fails in simulation
Netlist copy with ``rst_apb_n`` cut              ``apb_pslverr`` and ``apb_irq`` stay unknown
Placed DEF copy with a spare output in use       ``spare_apb_0_inv_0/Y`` on its group's tie net,
(``tests/layout/break_def.py --spare-output``)   which the floorplan check's spare outputs rule
                                                 finds
Abstract copy with ``fbi_valid`` moved           The pin 0.96 um north of its place in the DEF
(``tests/views/break_views.py``)
Abstract copy with M3 obstructed over the        An obstruction in the keep-out below M6
keep-out
Slow timing view copy with the setup of          The ``fbi_`` setup 30 ps over the layout's
``fbi_valid`` raised by 30 ps
Slow timing view copies with the hold of         The hold of ``fbo_ready`` 30 ps over and under
``fbo_ready`` raised and lowered by 30 ps        the layout's
Slow layout table without the hold of            A hold arc in the view that the layout does
``fbo_ready``                                    not time
================================================ =================================================

The broken layout, netlists and views are written under
``build/checks/broken/``.


Lockstep against an earlier release
-----------------------------------

``make lockstep`` runs the working tree's RTL beside the RTL of release 1.1
(commit 135d3ec, its modules renamed) in one simulation
(``tests/lockstep/``), drives both from the same inputs and compares every
port of the block at the end of every cycle of the port's clock, valid or
not. The stimulus, written from the specification, runs the three streams
with random gaps and back-pressure, data that changes on cycles without a
transfer, commits of new geometry and coefficients (one that halves a pixel,
so that rounding ties come up), random register traffic, actuator samples
and resets of every domain in mid-traffic, 3.5 M core cycles a seed, seeds
1 to 3. A run passes only when it reached each kind of event. It shows that
release 2.0's clock gates and the two load conditions that changed with them
change no port; the equivalence checker could not show it, since the fetch
slots now change the ping-pong macros' write data while their write enable
is low.

``make lockstep-case`` runs the same against release 1.0's RTL (commit
ac4d0cf), which rounds halves up, and passes only when every seed fails on a
mismatch; each fails on ``fbo_data`` in the first frame after the halving
commit. Both need the git history of those commits. Two-state simulation: a
difference that would only show as X is not seen.

Lockstep of the two levels
--------------------------

``make lockstep-levels`` runs ``sfg`` and ``sfg_w256`` of the working tree
side by side in the same testbench (``tests/lockstep/``, with the define
``LOCKSTEP_LEVELS``), driven by the same stimulus. The ``fbi_``, ``fbo_`` and
``fbr_`` streams are compared transfer by transfer, since the derivative takes
its input beats in other cycles, and every other output cycle by cycle. The
differences that the specification lists are excused and no more: an ``ID``
read must give each level's own value, and the framing counts may part for as
long as an output stall holds the derivative's advances, until each level has
sent 32 output beats, and must agree at the end. Seeds 1 to 3 run 3.5 M core
cycles each and must end with LOCKSTEP PASS.

``make lockstep-levels-case`` builds the derivative from a copy of its RTL
with one planted change (``tests/lockstep/plant_fault.py``; by default the
window's pick one pixel off in phase 4) and passes only when every seed ends
with LOCKSTEP FAIL and a MISMATCH line.

Global-route gate
-----------------

The flow's global-route stage (``flow/flow.mk``) fails when a gcell edge is
over its reserve in the final global route or in the incremental routes
after the repairs, as the stage's congestion reports give them. A level may
allow ``GRT_RESERVE_EDGES`` edges that are one track over the reserve, which
lies within their real tracks. ``sfg`` allows none and ``sfg_w256`` two
(``runs/derivative.rst``). With ``GRT_RESERVE_EDGES=1`` the derivative's
global route of flow run 46 stops the stage (``congestion.rpt: 2 edges over
the reserve, 0 by more than one track``, then ``overflow left``).

Floorplan rules of the derivative
---------------------------------

``scripts/check_floorplan.py`` takes the level from the flow settings' design
name. For ``sfg_w256`` it expects eight line-store macros, one facing pair
for each line store with a 24 um channel, two pairs a row, the gap between
pairs that ``SFG_PAIR_GAP`` gives, 50 spare groups in all, and every register
within 55 um of a spare flop of its own clock. ``make LEVEL=sfg_w256
check-cases`` adds three bad inputs: a placed DEF with a pair 5 um apart
(pair gaps of 17 um against 12), one with a spare group removed (49 against
50), and one with the ``clk_act`` spare flop moved away (a register 138.7 um
from its clock's nearest spare flop). Each must fail.

Changed DRC windows
-------------------

After an ECO, two scripts tell whether the DRC draws judged every window that
the ECO touched, and ``channel_windows.py`` lists the windows over a new
layout's line-store channels and macro edges for the same judgement. The
layouts of ECO 1 and ECO 2 in the bad inputs below stay at commits c8d4c32
and 7cc8b15. ``changed_windows.py`` takes the die from the changed layout's
DEF and cuts it into the sign-off's 28 x 22 windows.

=========================== ====================================== ===========================================
Script                      Rule                                   Bad input
=========================== ====================================== ===========================================
``drc_windows.py --need``   Every window that                      The sign-off's default draw and seed 2
                            ``scripts/changed_windows.py`` lists   alone on the layout of ECO 1, which leave
                            (a changed cell or a segment of a      2 of its 18 windows unjudged.
                            changed net) was judged by one of the
                            drawn DRC runs given.
``changed_windows.py``      A die given with ``--die`` must be the The die of release 1.0 (282.69 x 218.70 um)
                            layout's own.                          given for the layout of ECO 2 stops it.
``channel_windows.py``      The DEF must hold the level's line-    The DEF of ECO 2 with the derivative's
                            store macros, whose channels and       macro (the default) stops it.
                            edges it lists.
=========================== ====================================== ===========================================

Metal-only change
-----------------

The tree holds no metal-only patch. A patch should check each net that it
taps against the cell and pin that the net feeds, and take only free spare
cells, so that it stops instead of wiring a wrong net. ``make metal-eco-case
METAL_ECO_PATCH=FILE`` sources the patch again on the final database of
``make metal-eco``, which already holds it, and passes only if the patch stops
there with an error. Without ``METAL_ECO_PATCH`` both targets stop with an
error. Release 3.2 (commit 7cc8b15) last ran the case, with the patch of
ECO 2, which stopped at the check of ``rebuffer3577``'s load.


Hand-off views
--------------

``make handoff`` writes the views of the final layout into ``build/handoff/``.
Like the checks, it reads the layout as it stands and never starts the flow,
so run ``make finish`` first (``make signoff`` runs both), or point it at
another layout with ``FLOW_RESULTS``. A view is written again when the final
DEF, GDS or netlist, the constraints or a view script changes. The whole
hand-off of flow run 16 took about a minute on four threads.

======================================= ==========================================
File                                    Content
======================================= ==========================================
``sfg.gds``                             Final layout
``sfg.lef``                             Abstract
``sfg_slow.lib``, ``sfg_typical.lib``,  Timing views of the functional mode at
``sfg_fast.lib``                        SS, TT and FF
``sfg_slow.spef`` and the others        Extracted parasitics of each corner
``sfg.v``                               Final netlist with the stitched chains
``sfg_func.sdc``, ``sfg_shift.sdc``     Constraints of both modes at the ports
``skew_schedule.csv``                   Skew schedule
``spare_groups.csv``                    Spare groups: box, unit, clock and cells
======================================= ==========================================

OpenROAD extracts the routed wires once, with the kit's rules and via
resistances as the sign-off sets them. ASAP7 has one set of extraction rules,
so the three SPEF files hold the same extraction, and every timing view reads
it. The router writes each timing view in a session of its own, since a
session with several corners loaded gives the fast view the slow
clock-to-output. The timing views read the functional constraints without
their ``set_driving_cell`` lines, because the integrating level supplies its
own drivers. Their setup and hold arcs keep the 5% derates of the
constraints, because a chip's cell derates do not scale check arcs, and their
clock-to-output arcs come without them, for the chip's own derates.

The constraints of each mode are read as before the clock tree, so that every
port budget counts from the clock at the block's pin and names no register
inside the block. The block's derates are left out of them.

``scripts/write_abstract.py`` writes the abstract from the final DEF and the
technology LEF. It obstructs the whole outline on every layer that the block
uses, M1 to M9, with two exceptions:

* The keep-out is open on M1 to M5. On M6 and M7 only the block's own metal
  in the keep-out is obstructed.
* Each pin is cleared by one track pitch of its layer, so that a chip route
  can land on it. Metal of other nets in that clearance stays obstructed.

The pins are those of the final DEF, and the supply pins are its M9 straps.

Committed views
~~~~~~~~~~~~~~~

The abstract, the three timing views, the constraints of both modes and the
skew schedule are committed in ``views/``. Each begins with a line that names
the make target that wrote it. After a change of the final layout, run ``make
handoff refresh-views``, which copies them from ``build/handoff/``, and commit
``views/``. The sign-off's ``rebuilt`` check holds each committed view to the
one that ``make handoff`` builds, with Liberty figures within 1% or 0.5 ps and
the other files equal, and ``make signoff`` builds the views before it runs
the sign-off. The source of the skew schedule stays ``doc/skew_schedule.csv``,
and its copy in the views differs only by its first line.

Abstract check
~~~~~~~~~~~~~~

``scripts/check_abstract.py`` reads the abstract, and reads the final DEF
through KLayout's DEF reader, so that it shares no parser with the writer. It
fails when the outline differs from the die, when a pin of the DEF is missing
or extra, or differs in direction, use, layer or rectangle, and when an
obstruction or pin lies in the keep-out on M1 to M5. On M6 and M7 the
obstruction in the keep-out must equal the block's metal there. Every other
part of the outline must be obstructed on each layer that holds metal, except
within one track pitch of a pin, where metal that does not touch the pin must
be obstructed. The keep-out is the 30 x 30 um of ``SFG_KEEPOUT`` in
``flow/config.mk`` at the die's northeast corner.

Timing view check
~~~~~~~~~~~~~~~~~

``scripts/check_liberty_ports.tcl`` runs in OpenROAD once for each corner, on
the hand-off SPEF and the constraints of the timing views. It clears the clock
uncertainty and the output loads, and gives every port a delay of 0 on its own
clock. It then writes the setup and hold of each input port with the
derates, the worst clock-to-output of each port group without them, and the
load of each clock pin. The groups are the ``fbi_``, ``fbo_``, ``fbr_``,
``mir_``, ``act_`` and ``apb_`` interfaces and the scan chains of each clock:
678 figures a corner on either level.

``scripts/check_liberty.py`` takes the same figures from the timing view,
with the tables read at zero transition and each output at its own load. It
fails when one differs from the layout's by more than 8 ps and 1% of its size,
when a clock pin's load differs by more than 0.05 fF and 2%, and when the view
has a setup or hold arc at a port where the layout gives none. A driver counted
into every arc (about 25 ps) or another corner's clock-to-output lies well
outside the tolerance. The reset ports are left out, because their bound is a
``set_max_delay`` from the port that the view writes as a setup arc.

The views are written so that they time the layout as OpenSTA does. Two
settings of the view's writer serve that (``scripts/write_timing_view.tcl``,
``tools/README.rst``). Its timer takes inputs of a gate that carry one signal,
on one net or through buffers or shared gates, as switching together, which
shortens that gate's early arcs and moves some late ones, while OpenSTA times
each input alone: the views are written with that turned off. It follows no arc that starts at an
output pin, such as the carry output that drives the sum inside the kit's
full adders (``FAx1``), while OpenSTA times the sum through it: each direct
arc of such a cell is given the delay through the output pin before the view
is written.

You can expect these figures from flow runs 45 (``sfg``) and 48
(``sfg_w256``), the largest difference between view and layout:

=========  =============================  ====================================
Corner     Setup and hold, ``sfg``         Clock-to-output, ``sfg``
                (``sfg_w256``)                 (``sfg_w256``)
=========  =============================  ====================================
slow       0.41 ps (0.40)                 7.84 ps at ``apb_`` (5.24 at ``mir_``)
typical    0.40 ps (0.52)                 5.08 ps at ``apb_`` (3.69 at ``mir_``)
fast       0.41 ps (0.55)                 3.69 ps at ``apb_`` (2.21 at ``mir_``)
=========  =============================  ====================================

``make check-cases`` gives the check a slow view with the setup of
``fbi_valid`` 30 ps higher, copies with the hold of ``fbo_ready`` 30 ps higher
and lower, and a layout table without the hold of ``fbo_ready``; it must fail
each.
