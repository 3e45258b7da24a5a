Reach of the skew schedule
==========================

Runs 2 to 5 and 9 in ``runs.csv``.

Cause
-----

The schedule joins each pair of macro clock pins to the built tree through a
buffer at the pins, fed by a tap beside the tree buffer whose arrival gives
the advance (see *Saddleback-SFG skew schedule*). Run 2 aimed at the plan's
60 ps. The pairs near the trunk landed within 3 ps of it, but the farthest
did not::

    skew_schedule: ls1_pair1 on clk_core, advance 29.7 ps at the slow corner
    skew_schedule: pp_wclk_pair0 on clk_core, advance 43.5 ps at the slow corner
    skew_schedule: clk_core register mean 221.2 ps before joining, 239.5 ps after

The clock pins of line store 1 pair 1 lie at the north edge beside the
keep-out, about 307 um from the clock pin. From the input of the first tree
buffer, the tap, about 200 um of bare M5 and the group buffer took 140 ps, so
no tap point was early enough for 60 ps. Most groups tapped that one net, and
their ten input pins raised the register mean by 18 ps.

The ping-pong read clocks were joined in the same way with no advance. The
mirror tree has only three levels (81 to 113 ps), which is less than a tap and
a group buffer, so in run 4 the read clocks arrived 15 and 27 ps late.

Fix
---

The trunk from a tap to its group now has a repeater every 100 um, since the
delay of a bare wire grows with the square of its length. The advance is
45 ps, which the macro paths need (*Saddleback-SFG skew schedule*, Offsets)
and which every pair can reach. The read clocks are no longer taken off the
tree, and the tree builder balances them with the mirror registers
(``SFG_SCHEDULED_PINS`` in ``flow/cts.mk``).

Results
-------

Advance at the slow corner at the clock tree, before timing repair:

======================= ============ ============ ============ ============
Group                   Run 2, 60 ps Run 3, 45 ps Run 4, 45 ps Run 9, 45 ps
======================= ============ ============ ============ ============
Line store 0, pair 0    52.5         45.8         47.5         45.5
Line store 0, pair 1    61.3         40.6         47.2         44.5
Line store 1, pair 0    51.8         44.2         40.7         46.1
Line store 1, pair 1    29.7         19.7         34.1         43.1
Line store 2, pair 0    61.8         44.8         45.8         43.7
Line store 2, pair 1    42.1         38.5         48.9         44.3
Line store 3, pair 0    62.5         44.9         45.9         47.6
Line store 3, pair 1    59.9         59.9         44.3         46.9
Ping-pong write, pair 0 43.5         39.2         43.7         42.7
Ping-pong write, pair 1 55.2         45.8         49.8         46.3
Ping-pong read          -2.2, 0.1    -2.2, 0.1    -27.1, -15.1 on the tree
======================= ============ ============ ============ ============

Run 3 still left line store 1 pair 1 short, because the tree of that netlist
reached its registers 35 ps sooner than the later ones, so the target lay
closer to the trunk. Run 9, with the larger tree buffers of
``cts_tree_buffers.rst``, lands every group within 3 ps of 45 ps. The routed
offsets at both corners are in ``doc/skew_schedule.csv``.
