Whole sign-off of the routed design
===================================

Two whole runs of ``signoff run signoff/sfg.toml`` were made on the routed,
filled layout, in both modes (``func``, ``shift``) at the SS, TT and FF
corners. Each ran on a copy of the flow's final DEF, GDS and netlist
(``-D results=build/snapN``), so that the flow could go on meanwhile.

First run: flow run 13
----------------------

The first run gave every class of miss at once. Setup, hold, clocks,
electrical, crossings, LVS, equivalence, IR drop, gate-level simulation,
coverage and mutants passed. Three checks failed::

    FAIL  structure    4 of 6 items passed, 56 s
            fail constant_output: 7 constant outputs not listed under [[allow]] ...: fbo_data[121], ...
            fail unread_input: 17 unread inputs not listed under [[allow]] ...: apb_paddr[0], apb_paddr[1], fbi_data[120], ...
    FAIL  drc          3 of 5 items passed, 1772 s
            fail rule/M7.W.2: 171 of 'Max. horizontal width of M7 : 640nm' ...
            fail rule/V6.S.1-2-3: 1860 of 'Min. spacing between V6 : 45nm' ...
    ERROR record       0 of 1 items passed, 0 s

The constant and unread port bits are the ones that the specification leaves
unused (bits 127 to 121 of the output beat, bits 127 to 120 and 127 to 121 of
the input and fetch beats, and the byte address bits of APB). They are now
listed under ``[[allow]]`` with their reasons. The DRC markers were in the
power grid's via stacks from M6 to M9 and were fixed in the flow (see
``decks_grid_vias.rst``). The record check needs a first ``--record`` run.

Second run: flow run 16
-----------------------

The layout of flow run 16 (commit d5d415b, RTL of commit 29dd01f) was run with
``--record``::

    PASS  drc          3 of 3 items passed, 1667 s
            note: the deck ran on 128 of the die's 638 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 933 s
    PASS  mutants      2 of 2 items passed, 1718 s
    SIGNOFF PASS sfg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ============== ==============
Figure                           Run 13         Run 16
================================ ============== ==============
Setup slack, func SS             +25.1 ps       +37.3 ps
Hold slack, func FF              +9.6 ps        +9.0 ps
Setup slack, shift SS            +3.02 ns       +3.01 ns
clk_core mean insertion          242 ps         246 ps
Clock skew (sign-off)            22.7 ps        26.0 ps
Static IR drop                   2.15%          2.49%
DRC markers judged               2031           0
Power, workload                  164.6 mW       164.8 mW
================================ ============== ==============

The project's own checks (``make pd-checks``) passed on the same layout with
the sign-off's extraction: insertion 265.9 ps at the slow corner, skew
outside the schedule 26.5 ps (slow) and 26.9 ps (fast), every scheduled sink
within 1.9 ps of the schedule at both corners, port registers within 10.9 ps
of their mean, hold buffers 2.13% of the cell area, SLVT 10.4% of the cells,
all 16 chains shifting, and no unknown control output after reset.

Third run: a clean checkout
---------------------------

``make signoff`` in a fresh clone of commit 6ab4c2e, with an empty build
folder, ran synthesis, the whole flow, the sign-off with ``--record`` and the
project's checks in 25 minutes. Its final DEF has the same SHA-256 as that of
flow run 16, its ``runs/signoff.csv`` equals the committed one, and it ended::

    SIGNOFF PASS sfg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    every project check passed

What was not checked
--------------------

The DRC deck judges a sample of 128 of the 638 windows of the die, as the
sign-off chooses; the rest were not checked in these runs. The two SRAM
macros have a typical timing view only, so every timing figure that passes
through them is an estimate with a 10% derate. The IR drop of 2.49% is close
to the 2.5% limit and rests on the macros' stated powers and on feeding both
nets over all of the block's M9 pins.
