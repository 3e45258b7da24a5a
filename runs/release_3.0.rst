Release 3.0
===========

Release 3.0 of ``sfg`` is commit e0ef4af (tag ``release-3.0``, local): the
1200 MHz speed grade of ``clk_core``, with the filter restructured into four
pipeline stages and the NCO's top phase word computed by mask (RTL frozen at
commit f758ef0), laid out on an outline derived from its own synthesis, flow
run 35 (``runs/speed_grade.rst``). Its views are in ``views/`` and its
figures in the ``sfg`` rows of ``runs/signoff.csv``. Release 2.0, the
1062.5 MHz grade, is rebuilt from commit d80af6d.

**Release 3.0 is signed off.** ``signoff run signoff/sfg.toml --release`` in
a clean clone of e0ef4af gives SIGNOFF PASS with nothing open.

Commit e0ef4af has the RTL, layout and views of the earlier cuts, a566251 and
1684b3a. It adds the testbench's mended status check and moves the die goal
into the locked limits. The earlier testbench read ``COUNTS`` once after its
quiet wait, and at 833.33 ps the drop of subframe 9 was counted during that
read while the design's count still had to cross into ``clk_apb``, so the
readout run failed with ``late subframe: COUNTS field 1 is 4, expected 5``
(*Saddleback-SFG design review*, H7). The testbench now repeats its wait and
its read whenever an event was counted after the read was asked, and the
five rows that this race held have left ``signoff/pending``, which is empty.

What was run
------------

=================================================== ================================= ===============================
Run                                                 Where                             Verdict
=================================================== ================================= ===============================
``make signoff`` (flow up to date, views,           main checkout, commit e0ef4af     SIGNOFF PASS, 29 passed; every
``signoff run signoff/sfg.toml --record``,                                            project check passed; exit 0
``make pd-checks``)                                                                   (32 min)
``make signoff``, then ``make handoff``, with an    clean clone of e0ef4af beside the SIGNOFF PASS, 29 passed; every
empty build folder                                  lock                              project check passed; exit 0
                                                                                      (47 min)
``signoff run signoff/sfg.toml --release``          the same clean clone              SIGNOFF PASS, 30 passed,
                                                                                      nothing open (27 min)
``+test=readout`` at ``+period_ns=0.941176`` and    the sign-off's compiled           BENCH PASS at both periods
``0.833333``                                        testbench, main checkout
``--only bench,mutants --seed N -j 4``, N = 2, 3, 4 work tree of e0ef4af              records (``runs/mutants.rst``)
=================================================== ================================= ===============================

The verdict lines::

    make signoff   SIGNOFF PASS sfg: 29 passed; not applicable: frozen, antenna, levels, faults, record
                   check_liberty: PASS, 0 of 62 figures failed
                   every project check passed
    clean clone    SIGNOFF PASS sfg: 29 passed; not applicable: frozen, antenna, levels, faults, record
                   every project check passed (exit 0)
    release run    SIGNOFF PASS sfg: 30 passed; not applicable: frozen, antenna, levels, faults

The release run held the recorded figures to ``runs/signoff.csv``
(``record``, 17 of 17) and the goals (4 of 4): logic power 20.43 mW (at most
27.7), cell area 6,830.6 um2 (at most 7,700), die 59,457 um2 (at most 59,460,
now in the locked limits) and throughput 1200.0 Mpix/s (at least 1199.9). At
a release the locked testbench alone counts for coverage and mutants: 100%
of lines and branches, and 27 of 30 and 19 of 20 mutants caught (28 and 20
with the extra benches, ``runs/mutants.rst``). ``runs/signoff.csv`` was
rewritten by ``--record`` with the same content, since no figure moved.

Reproduction
------------

The clean clone's ``make signoff`` ran synthesis, the flow to GDS, the views,
the sign-off and the project's checks in 47 minutes, beside other runs.
``make handoff`` then found every view up to date and wrote nothing new.

============================== =============================================================
Compared with                  Result
============================== =============================================================
Final DEF of flow run 35       same SHA-256, 0a859dc81deec7d37d7f466b62a1a849fec984d5ae6e79e1fc8540bc5b87773e
Committed views                every rebuilt view byte for byte the same as the committed
                               one in ``views/``, and the sign-off's ``rebuilt`` passed
``runs/signoff.csv``           rewritten by ``--record`` with the same content (no change
                               in the clone's working tree)
Netlist ``sfg.v``              same SHA-256 as the main checkout's
GDS ``sfg.gds``                same content as the main checkout's by ``strmcmp``
Project checks                 the same results as in the main checkout: every check passed
============================== =============================================================

The clone stood beside the locked limits, so its sign-off compared them
(``lock`` passed).

Checksums
---------

SHA-256 of the build products of ``make handoff`` that are not committed, as
the clean clone of commit e0ef4af built them in ``build/handoff``:

================================ ==================================================================
File                             SHA-256
================================ ==================================================================
``sfg.gds``                      cee5c99b642126e1b8e0aecbc61a71f188c14d2ade80e1db1e21181346bd9c0b
``sfg.v``                        304a9e5f0fdb96633903cb2b5f6bce5f4cf406bd2eba3471967a2c0fe21bdddd
``sfg_slow.spef``, ``_typical``, 9a666f113c8096a3612ceb3178125783bd15457b7e059c85caa510b911a455e0
``_fast``
``6_final.def`` (not a view)     0a859dc81deec7d37d7f466b62a1a849fec984d5ae6e79e1fc8540bc5b87773e
================================ ==================================================================

The GDS and SPEF checksums hold their write dates, so a rebuild gives other
checksums for the same content (the earlier clones gave 4b3b1033... and
93f18305... for a566251, a381a69e... and 0466d1bb... for 1684b3a).

Commit a566251
--------------

Commit a566251 was the release commit of the previous record. With the
earlier testbench its runs gave SIGNOFF OPEN (``make signoff``, 25 passed,
in the main checkout and in a clean clone) and SIGNOFF FAIL on bench,
coverage, mutants and gatesim (the release run, 26 passed), all from the
readout run's race. ``bash .ci/run`` on a clean clone of 74602b4 (a566251
with documents and two extra-bench runs) passed 7 of 7 steps.

First cut, commit 1684b3a
-------------------------

=================================================== ================================= ===============================
Run                                                 Where                             Verdict
=================================================== ================================= ===============================
``signoff run signoff/sfg.toml --record``           main checkout, layout of run 35   SIGNOFF OPEN (25 passed)
``signoff run signoff/sfg.toml --release``          main checkout, commit 1684b3a     SIGNOFF FAIL: bench, coverage,
                                                                                      mutants, gatesim (26 passed)
``make pd-checks``                                  main checkout, layout of run 35   every check passed but
                                                                                      ``check-liberty`` (1 figure)
``make signoff``, then ``make handoff``, with an    clean clone of 1684b3a            SIGNOFF OPEN (24 passed); every
empty build folder                                                                    project check passed but
                                                                                      ``check-liberty``; exit 2
``bash .ci/run`` with an empty ``HOME``             clean clone of 1684b3a            7 passed, 0 failed (11.8 min)
=================================================== ================================= ===============================

The clean clone gave the same final DEF, views and netlist as above. Its one
failing project figure was ``check_liberty: FAIL fbo clk_core hold_ps: view
127.56 ps at fbo_ready, layout 115.97 ps at fbo_ready, allowed 9.16``.

Worst paths
-----------

``runs/worst_paths.rst`` was regenerated on the release run in the clean
clone of e0ef4af (``make worst-paths``), on the layout of flow run 35: setup
+35.9 ps at SS in ``func`` (the PI loop's correction sum), the filter's
stages +50.0 ps, the stream port registers +53.6 ps; hold +13.7 ps at FF on
the scan chains.
