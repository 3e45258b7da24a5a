Mutant draws of the release
===========================

The sign-off's ``mutants`` check plants 30 mutants over all modules and 20
more in control logic, and runs the testbench against each. Two draws were
run on the RTL and testbench of release 1.0 (RTL of commit 02a8853,
testbench of commit 5c8f9e8, unchanged since): the default draw in the
closing sign-off, and the second draw alone after the release.

====================================== ================= ================== =============
Draw                                   All modules       Control logic      Equivalent
====================================== ================= ================== =============
Default, in the closing sign-off       27 of 30 (90%)    20 of 20 (100%)    2
``--only mutants --seed 2 -j 6``       29 of 30 (96.7%)  20 of 20 (100%)    2
Bar of the specification               85%               70%
====================================== ================= ================== =============

Survivors of the default draw, from its ``mutants.csv``::

    rtl/sync_2ff.sv:13: u_readout.u_mirror.u_handover_sync1.u_sync.first_stage inverted
    rtl/sram_2c_128x64.sv:14: u_readout.u_fetch.u_miss_sync.u_sync.clk inverted at pin wclk of u_readout.u_pp0.u_macro
    rtl/timing_gen.sv:170: u_timing.corr_sum[9] stuck at 0 (Yosys's $add, pin Y, bit 9 of 33)

The survivor of the second draw is the read enable of ``u_readout.u_pp3``
held at 1 at the macro's pin.

Before this release the default draw caught 26 of 30 and 19 of 20. The
survivors then were the packer's ``group_open`` guard, the handover
synchronizer's first stage, the inverted write clock, bit 9 of the loop
correction and the one-cycle APB reset delay. The ``rewrite`` run now
measures the filter rate while ``fbo_ready`` is high 10 cycles in every 32,
which a packer without the guard does not keep, and the ``crossings`` run
enters an APB reset at each core cycle around the frame boundary at which
a pending commit is taken, which the reset delay's mutant gets wrong. The
second draw's first run left three more survivors, the fetch side's
``head_end``, bit 6 of the core's copy of the sample and a write strobe of
``INC_NOM``, and each got a case in the testbench before the figures above
were taken.

Why the rest survive
--------------------

* The handover synchronizer's first stage, inverted: the pulse is the
  synchronized level against its copy one cycle later, so an inverted level
  gives the same pulses from the third ``clk_mir`` edge after power-up on.
  The mirror side is held in reset through those edges, so no functional
  test can show the mutant.
* The inverted write clock of ``u_pp0``: the write address, data and enable
  are held through the whole cycle, so a write on the falling edge stores
  the same word half a cycle early, and no half is read before its handover.
  Only timing, which the sign-off checks on the layout, can show it.
* Bit 9 of the loop correction held at 0 survived the release's bench. It
  changes the increment by 512, which moves a token by a core cycle only at
  a small increment and after a long epoch. See the next section.
* The read enable of ``u_pp3`` held at 1: it adds reads of the shared read
  address, whose data the mirror side takes only from the macro that it has
  selected, so the outputs never change.

After the release
-----------------

Commit 3d1f028 added a directed case to the end of the ``loop`` run. A core
reset with a commit pending starts an epoch whose phase the testbench knows
exactly, which a short fast epoch located by a probe train confirms. In a
second epoch one sample corrects the increment to ``INC_MAX`` only if bit 9
of the correction counts, and ``INC_MAX`` (``0x16A0A296``, found by the
testbench) puts token 1 just past a core edge, so that the lost 512 moves it
one edge late. Token 1 is judged on its single predicted edge, checked
against the testbench's copy of the reference model's loop arithmetic. On a
copy of the RTL with ``corr_sum[9]`` held at 0 the run fails in Verilator
and in the simulator (``token 1 at core edge 666591, expected 666590``). The
RTL, the layout and every other run are unchanged, and the bench's total
rose from 28.0 s to 30.8 s.

========================================== ================= ================== =============
Draw on commit 3d1f028                     All modules       Control logic      Equivalent
========================================== ================= ================== =============
``--only bench,coverage,mutants -j 4``     28 of 30 (93.3%)  20 of 20 (100%)    2
``--only mutants --seed 2 -j 4``           29 of 30 (96.7%)  20 of 20 (100%)    2
========================================== ================= ================== =============

Bench and coverage passed in the first of these runs, with 100% of lines and
branches. The survivors are the handover synchronizer's first stage and the
inverted write clock (first draw) and the read enable of ``u_pp3`` (second
draw), for the reasons above. CI (``bash .ci/run``) passed on a clean clone
of commit 3d1f028.

Release 1.1
-----------

The bench of release 1.1 adds three cases to the ``crossings`` run (a second
``COMMIT_DONE`` for one commit fails in every run, an actuator reset whose
false sample would repeat a position about 100 phase units old, and a core
reset in each cycle of a sample's crossing), and ECO 1 adds the ``rounding``
run in its patch. The sign-off's draw on each level:

============================================== ================= ================== =============
Run                                            All modules       Control logic      Equivalent
============================================== ================= ================== =============
``sfg``, ``make signoff`` in a clean clone of  28 of 30 (93.3%)  20 of 20 (100%)    2
commit c8d4c32
``sfg-eco1``, sign-off of run 25 at commit     28 of 30 (93.3%)  20 of 20 (100%)    2
9f4f2e4
============================================== ================= ================== =============

The clean clone's sign-off of ``sfg-eco1`` at commit c8d4c32 gave the same
figures. Both levels leave the handover synchronizer's first stage and the inverted write
clock of ``u_pp0``, for the reasons above. The new cases were each seen to
fail on a planted fault in a scratch copy of the RTL: ``commit_done`` set
without its core reset guard, the sample hold tied to 0, and the timing
generator ignoring the core reset in its loop. A fault that clears the
sample synchronizer's reference flop on a core reset passed every run, and
stands in the README's open items.

Release 2.0
-----------

Release 2.0 adds clock gates, so its draw reaches the gates' enables and the
registers behind them. The locked bench is release 1.1's; two extra benches
(``tests/extra/``, the sign-off's ``[[extra_bench]]``) carry the new cases,
and they count for coverage and mutants but not at a release, where the
locked bench alone binds. Draws on the layout of flow run 27:

==================================================== ================= ================== ============
Run                                                  All modules       Control logic      Equivalent
==================================================== ================= ================== ============
Sign-off of run 27, locked bench only                28 of 30 (93.3%)  20 of 20 (100%)    1
``--only mutants --seed 2``, locked bench only       28 of 30 (93.3%)  20 of 20 (100%)    0
``--only mutants --seed 3``, locked bench only       24 of 30 (80.0%)  19 of 20 (95%)     1
``--only mutants --seed 4``, locked bench only       28 of 30 (93.3%)  18 of 20 (90%)     1
Recorded sign-off (``--record``), with both extra    28 of 30 (93.3%)  20 of 20 (100%)    1
benches
``--only mutants --seed 3``, with both extra         27 of 30 (90.0%)  19 of 20 (95%)     1
benches
==================================================== ================= ================== ============

The default draw caught two gate mutants with the locked bench alone: the
writer's entry gate held open (``rounding``) and a packer slot's gate held
shut (``rounding``). Its survivors are the two of release 1.1: the first
stage of a handover synchronizer, and the inverted write clock of ``u_pp0``.

The other draws' survivors and their answers:

======= =============================================================== ==========================================
Draw    Survivor                                                        Answer
======= =============================================================== ==========================================
2       ``INC_MIN`` loaded into the timing generator with bit 19        Caught by the extra bench ``sfg_extra_tb``
        inverted (the gated loop settings)                              (``loop``, ``gain``: token spacing at
                                                                        the ``INC_MIN`` clamp)
2       A ping-pong read enable held at 1                               No port shows it (release 1.0 record)
3       Bit 4 of the cut count held at 0 after reset                    Caught by ``sfg_survivors_tb``
                                                                        (``cuts``: 16 cuts counted)
3       Bit 11 of the integrator held at 1 in its sum                   Caught by ``sfg_survivors_tb``
                                                                        (``integrator``)
3       The first stage of a handover synchronizer inverted             No port shows it (above)
3       The packer's group flags loaded on every pixel of the group     No port shows it: the flags of one group
                                                                        are the same at each of its pixels, and
                                                                        the room limit keeps the write from a
                                                                        slot that is still to be read
3       The window centre's frame-last flag ignoring the row            No port shows it: the flag is read only
                                                                        on the last row, where the column alone
                                                                        gives the same answer
3, 4    The shadow registers' reset with its APB reset inverted         Caught by ``sfg_survivors_tb``
                                                                        (``registers``: a read held through an
                                                                        APB reset); stuck at 1 it only repeats
                                                                        the reset in a cycle that no write can
                                                                        reach, which no port shows
3       The register file's read load held at 1 (control)               Changes ``apb_prdata`` and
                                                                        ``apb_pslverr`` only outside the last
                                                                        cycle of an access, where APB leaves
                                                                        them undefined
4       Bit 5 lost from the refusal of ``INC_MIN`` = 0                  Caught by ``sfg_survivors_tb``
                                                                        (``registers``: every one-bit value)
4       The writer's drain ending on any pixel (control)                Adds about 6 core cycles between frames;
                                                                        the specification bounds no such gap
4       The mirror side's subframe index loaded on every pair           No port shows it: the index changes only
        (control)                                                       at a token, whose cut drops the pair in
                                                                        flight
======= =============================================================== ==========================================

Each caught case was seen failing on its mutant planted by hand in a copy of
the RTL, and the extra bench ``sfg_extra_tb`` also failed on six planted
faults of the gates' enables (the skid loading while valid, a bank gate held
open, the loop settings' gate shut in reset, the entry gate on
``fbi_ready``, a fetch slot's gate on ``fbr_valid``, the PI terms' gate on
the strobe). The draw of seed 3 was repeated with both extra benches: they catch
its cut count, integrator and shadow reset survivors, and it passes at 27
of 30 and 19 of 20, leaving the synchronizer, the packer's flags, the
frame-last flag and the register file's load. The draw of seed 4 was not
repeated. The verdicts of "no port shows it" rest on reading the RTL; for
the packer flags, the frame-last flag and the drain an earlier version of
the bench that ran stalled frames passed on each mutant, and that run is
not kept.


Release 3.0
-----------

Release 3.0 is signed off at commit e0ef4af, whose testbench repeats its
``COUNTS`` read when an event was counted during it. The sign-off gives each
draw's figure for the locked testbench alone, which binds at a release, and
with the extra benches. The default draw is the sign-off's own (``make
signoff`` in a clean clone of e0ef4af, and the release run there, which
counts the locked testbench alone); seeds 2 to 4 are records, from ``signoff
run signoff/sfg.toml --only bench,mutants --seed N -j 4`` in a work tree of
the same commit, each with its own ``--out``.

==================== ================ ================= ================= ================= =================
Draw                 Run              All, locked       All, with the     Control, locked   Control, with
                                      testbench alone   extra benches     testbench alone   the extra benches
==================== ================ ================= ================= ================= =================
default              sign-off         27 of 30 (90.0%)  28 of 30 (93.3%)  19 of 20 (95%)    20 of 20 (100%)
``--seed 2``         record           28 of 30 (93.3%)  29 of 30 (96.7%)  19 of 20 (95%)    20 of 20 (100%)
``--seed 3``         record           24 of 30 (80.0%)  27 of 30 (90.0%)  18 of 20 (90%)    19 of 20 (95%)
``--seed 4``         record           28 of 30 (93.3%)  29 of 30 (96.7%)  18 of 20 (90%)    18 of 20 (90%)
==================== ================ ================= ================= ================= =================

The bars are 26 of 30 and 14 of 20. The release run held the locked
testbench alone to them in the default draw (27 and 19). Seed 3's draw
falls under the bar of 26 for the locked testbench alone, and is a record
only. Each draw also found one mutant equivalent, except seed 2.

The survivors of each draw with the extra benches, and their answers:

======= =============================================================== ==========================================
Draw    Survivor                                                        Answer
======= =============================================================== ==========================================
default The first stage of a handover synchronizer                      No port shows it: the pulse is the
        (``u_readout.u_mirror.u_handover_sync1``) inverted              synchronized level against its copy one
                                                                        cycle later, so an inverted level gives
                                                                        the same pulses from the third
                                                                        ``clk_mir`` edge after power-up on, while
                                                                        the mirror side is still in reset
                                                                        (section Why the rest survive)
default The write clock of ``u_pp0`` inverted                           Timing only: address, data and enable are
                                                                        held through the cycle, so a write on the
                                                                        falling edge stores the same word half a
                                                                        cycle early (section Why the rest survive)
2       A ping-pong read enable (``pp_read[3]``) held at 1              No port shows it: the mirror side takes
                                                                        data only from the macro that it has
                                                                        selected (section Why the rest survive)
3       The handover synchronizer's first stage inverted                As in the default draw
3       The packer's group flags loaded on every pixel of the group     No port shows it (release 2.0 record)
3       The window centre's frame-last flag ignoring the row            No port shows it (release 2.0 record)
3       The register file's read load held at 1 (control)               Changes ``apb_prdata`` and
                                                                        ``apb_pslverr`` only outside the last
                                                                        cycle of an access (release 2.0 record)
4       ``u_apb.rst_apb`` held at 1 in ``shadow_reset``                 Not worked
4       The writer's drain end without its state term (control)         Not worked
4       ``word_sof`` held at 1 in the readout's subframe output         Not worked
        (control)
======= =============================================================== ==========================================

In the default draw the locked testbench alone leaves two more, which the
extra benches catch: the packer's group opening held open
(``sfg_extra_tb``, ``rate``) and ``u_apb.rst_apb_late`` held at 1
(``sfg_survivors_tb``, ``apb_reset_commit``). The answers of the first
three draws rest on reading the RTL and on the records of releases 1.0 and
2.0; the three survivors of seed 4 were not worked and stay open.


Release 3.2
-----------

From release 3.2 the testbench is the project's own and binds at a release
by itself. Release 3.2 changes ``rtl/apb_regs.sv``, whose new expression
(``refusal_done``) entered seed 3's draw. The default draw is the sign-off's
own (``make signoff`` in a clean clone of 0878819, and the release run of
7cc8b15 there); seeds 2 to 4 are records, from ``signoff run
signoff/sfg_eco2.toml --only bench,mutants --seed N`` in the work tree at
commit 0878819's testbench and RTL, each with its own ``--out``.

==================== ================ ================= ================= ================= =================
Draw                 Run              All, main         All, with the     Control, main     Control, with
                                      testbench alone   extra benches     testbench alone   the extra benches
==================== ================ ================= ================= ================= =================
default              sign-off         27 of 30 (90.0%)  28 of 30 (93.3%)  19 of 20 (95%)    20 of 20 (100%)
``--seed 2``         record           28 of 30 (93.3%)  29 of 30 (96.7%)  19 of 20 (95%)    20 of 20 (100%)
``--seed 3``         record           26 of 30 (86.7%)  27 of 30 (90.0%)  19 of 20 (95%)    20 of 20 (100%)
``--seed 4``         record           29 of 30 (96.7%)  29 of 30 (96.7%)  19 of 20 (95%)    19 of 20 (95%)
==================== ================ ================= ================= ================= =================

Every draw meets the bars of 26 of 30 and 14 of 20 with the main testbench
alone. The survivors that release 3.0's record left open each got a test
in the main testbench, seen failing on the mutant planted by hand in a copy
of the RTL, where one can be written:

======= =============================================================== ==========================================
Draw    Survivor                                                        Test
======= =============================================================== ==========================================
3       The register file's read load held at 1 (control)               Every run: ``apb_prdata`` and
                                                                        ``apb_pslverr`` change only at the edge
                                                                        that ends a setup phase
3       Bit 11 of the integrator held at 1                              Loop run: 1024 samples at -1 with KI 11
                                                                        move the token spacing by 30 cycles
3, 4    The shadow reset with its ``rst_apb`` inverted                  Loop run: a read set up in an APB reset
                                                                        returns the reset value
3       ``refusal_done``'s access term held at 1 (new in release 3.2)   Loop run: a good write right behind a
                                                                        refused read leaves ``WRITE_REFUSED``
4       The writer's drain end without its state term (control)         Loop run: the first output beat 85 core
                                                                        cycles after ``fbi_sof``
4       Bit 5 lost from the refusal of ``INC_MIN`` = 0                  Loop run: ``INC_MIN`` against every
                                                                        one-bit value
3       The packer's group flags loaded on every pixel (groups 0 to 2)  Every run: ``fbo_data`` holds the last
                                                                        beat while ``fbo_valid`` is low
======= =============================================================== ==========================================

The survivors left have no test:

======= =============================================================== ==========================================
Draw    Survivor                                                        Why no test catches it
======= =============================================================== ==========================================
default The first stage of a handover synchronizer inverted             The pulses are the same from the third
and 3                                                                   ``clk_mir`` edge after power-up, while
                                                                        the mirror side is still in reset
default The write clock of ``u_pp0`` inverted                           Timing only (section Why the rest
                                                                        survive)
2       A ping-pong read enable (``pp_read[3]``) held at 1              No port shows it (section Why the rest
                                                                        survive)
3       The packer's group flags, group 3 only                          Frames have a multiple of four beats, so
                                                                        the idle output shows slots 0 and 2
                                                                        only, and the flush rows run with the
                                                                        FIFO empty
3       The window centre's frame-last flag ignoring the row            The flag is read only on the last row,
                                                                        where the column alone gives the answer
4       ``u_apb.rst_apb`` held at 1 in ``shadow_reset``                 It repeats the shadow reset in the first
                                                                        cycle out of reset, when no write can
                                                                        complete; only a reset shorter than the
                                                                        specified 4 ``clk_apb`` cycles shows it
4       ``word_sof`` held at 1 in the readout's subframe output         The index changes only at a token, whose
                                                                        cut ends the show in flight, and every
                                                                        show starts with its ``sof`` pair
======= =============================================================== ==========================================

Caught only by the extra benches, which do not count at a release: in the
default draw, as in release 3.0, the packer's group opening held open
(``sfg_extra_tb``, ``rate``) and ``u_apb.rst_apb_late`` held at 1 (control,
``sfg_survivors_tb``, ``apb_reset_commit``); seed 2's
``INC_MIN`` bit 19 inverted into the timing generator (``sfg_extra_tb``,
``gain``) and ``rst_apb_late`` inverted in the shadow reset (control,
``sfg_survivors_tb``, ``apb_reset_commit``); seed 3's
cut count with bit 4 held at 0 (``sfg_survivors_tb``, ``cuts``, which needs
17 tokens and was not moved into the main testbench for its run time) and
its writer's slot end with ``advance`` held at 1 (control, ``sfg_extra_tb``,
``stall``).

A check on internal signals would catch several of these, but the
sign-off's rules bar a testbench from reaching inside the design, and its
mutants run on a netlist whose internal names are not the RTL's, so none
was written. The answers rest on reading the RTL.

Release 3.3: the derivative sfg_w256
------------------------------------

The derivative's draws mutate its own RTL (``design_w256.json``): its writer,
line stores and window, and the units it shares with ``sfg``. The default
draw is from its sign-off run on flow run 44 (``signoff run
signoff/sfg_w256.toml --record``), and seed 2 from ``signoff run
signoff/sfg_w256.toml --only bench,mutants --seed 2`` in the work tree at
commit 0380edc's RTL and the testbench of the same day, with its own
``--out``.

==================== ================ ================= ================= ================= =================
Draw                 Run              All, main         All, with the     Control, main     Control, with
                                      testbench alone   extra benches     testbench alone   the extra benches
==================== ================ ================= ================= ================= =================
default              sign-off         27 of 30 (90.0%)  28 of 30 (93.3%)  19 of 20 (95%)    20 of 20 (100%)
``--seed 2``         record           28 of 30 (93.3%)  29 of 30 (96.7%)  19 of 20 (95%)    20 of 20 (100%)
==================== ================ ================= ================= ================= =================

Both draws meet the bars of 26 of 30 and 14 of 20 with the main testbench
alone. Of the derivative's own files the two draws took 15 mutants in the
writer, 2 in the window, 3 in the line store and 2 in the macro wrapper,
and the main testbench caught all 22 (most of them in ``+test=rounding``).
The survivors lie in the readout, which both levels share, and are those that ``sfg``'s draws leave, with the answers above:
the first stage of a handover synchronizer inverted and the write clock of
``u_pp0`` inverted (default draw), and the read enable ``pp_read[3]`` held at
1 (seed 2). The extra benches caught the packer's group opening held open
(``rate``) and ``u_apb.rst_apb_late`` held at 1 (control,
``apb_reset_commit``) in the default draw, and ``INC_MIN`` bit 19 inverted
into the timing generator (``gain``) and ``rst_apb_late`` inverted (control)
in seed 2, as on ``sfg``. The default draw also drew one mutant that the
check proved equivalent (the mirror side's ``release_head`` held at 0 in
``pp_reset | release_head``), which counts for neither side.

Release 3.4: both levels laid out again
---------------------------------------

Release 3.4 changes the readout's fetch and mirror sides and the register
file's ``COUNTS`` read, which both levels share, and adds four phases to the
main testbench's ``+test=readout`` run. The default draws are from each
level's record sign-off (flow runs 45 and 48).
No other seed was run on release 3.4's RTL.

==================== ================ ================= ================= ================= =================
Level                Run              All, main         All, with the     Control, main     Control, with
                                      testbench alone   extra benches     testbench alone   the extra benches
==================== ================ ================= ================= ================= =================
``sfg``              record           27 of 30 (90.0%)  28 of 30 (93.3%)  19 of 20 (95%)    20 of 20 (100%)
``sfg_w256``         record           27 of 30 (90.0%)  28 of 30 (93.3%)  19 of 20 (95%)    20 of 20 (100%)
==================== ================ ================= ================= ================= =================

Both meet the bars of 26 of 30 and 14 of 20 with the main testbench alone.
The survivors are those of release 3.3's default draws, with the answers
above: the first stage of ``u_handover_sync1`` inverted and the write clock
of ``u_pp0`` inverted. The main testbench alone also leaves the packer's
``~group_open`` held at 1 and ``u_apb.rst_apb_late`` held at 1 (control),
which the extra benches' ``+test=rate`` and ``+test=apb_reset_commit``
catch (both levels' release runs). Each draw also drew the mirror side's
``release_head`` held at 0 in ``pp_reset | release_head``, which the check
proved equivalent and which counts for neither side.
