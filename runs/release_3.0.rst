Release 3.0
===========

Release 3.0 of ``sfg`` is commit a566251 (tag ``release-3.0``, local): the
1200 MHz speed grade of ``clk_core``, with the filter restructured into four
pipeline stages and the NCO's top phase word computed by mask (RTL frozen at
commit f758ef0), laid out on an outline derived from its own synthesis, flow
run 35 (``runs/speed_grade.rst``). Its views are in ``views/`` and its
figures in the ``sfg`` rows of ``runs/signoff.csv``. Release 2.0, the
1062.5 MHz grade, is rebuilt from commit d80af6d.

The first cut of the release, commit 1684b3a, has the same RTL, layout and
views. Its ``check-liberty`` failed one figure (the slow view's hold at
``fbo_ready``), so ``make signoff`` ended with an error after the sign-off.
Commit a566251 changes only that check and its bad inputs
(*Saddleback-SFG project checks*, Timing view check), and ``make signoff``
now ends without an error.

**Release 3.0 is not signed off.** The locked testbench's ``+test=readout``
run fails at 833.33 ps on a race of its own status check, and ``coverage``,
``mutants`` and two netlist runs of ``gatesim`` need every run to pass
(``runs/speed_grade.rst``, section Locked testbench at 1200 MHz). At a
release nothing may be open, so the release run fails on these four checks;
every other check passes.

What was run
------------

These runs were made on a newly set-up machine with an empty build folder,
with sign-off 1.6d.

=================================================== ================================= ===============================
Run                                                 Where                             Verdict
=================================================== ================================= ===============================
``make signoff`` (flow, views, ``signoff run        main checkout, commit a566251     SIGNOFF OPEN; every project
signoff/sfg.toml --record``, ``make pd-checks``)                                      check passed; exit 0
``make check-cases``                                main checkout, commit a566251     every check failed on its bad
                                                                                      input
``signoff run signoff/sfg.toml --release``          main checkout, commit 55c77e1     SIGNOFF FAIL: bench, coverage,
                                                    (a566251 and documents)           mutants, gatesim
``make signoff``, then ``make handoff``, with an    clean clone of a566251            SIGNOFF OPEN; every project
empty build folder                                                                    check passed; exit 0
``bash .ci/run`` with an empty ``HOME``             clean clone of 74602b4 (a566251,  7 passed, 0 failed (13.0 min)
                                                    documents and two extra-bench
                                                    runs)
=================================================== ================================= ===============================

The verdict lines::

    make signoff  SIGNOFF OPEN sfg (not signed off): 25 passed; open: bench, coverage, mutants,
                  gatesim; not applicable: frozen, antenna, levels, faults, record
                  check_liberty: PASS, 0 of 62 figures failed (slow, typical, fast)
                  every project check passed
    release run   SIGNOFF FAIL sfg (not signed off): 26 passed; failed: bench, coverage, mutants,
                  gatesim; not applicable: frozen, antenna, levels, faults
    clean clone   SIGNOFF OPEN sfg (not signed off): 24 passed; open: bench, coverage, mutants,
                  gatesim; not applicable: lock, frozen, antenna, levels, faults, record
                  every project check passed (exit 0)

The release run held the recorded figures to ``runs/signoff.csv``
(``record``, 17 of 17) and the goals of ``signoff/sfg.toml`` (4 of 4): logic
power 20.43 mW (at most 27.7), cell area 6,830.6 um2 (at most 7,700), die
59,457 um2 (at most 59,460), throughput 1200.0 Mpix/s (at least 1199.9).
Its failing bench run is the readout run, with the same message as on the
first cut: ``late subframe: COUNTS field 1 is 4, expected 5``.

Reproduction
------------

The clean clone's ``make signoff`` ran synthesis, the flow to GDS, the views,
the sign-off and the project's checks in 48 minutes, beside other runs.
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

The clean clone lies outside the project's parent folder, so its sign-off
found no locked limits to compare and gave ``lock`` as not applicable; the
main checkout's runs compared them and passed.

Checksums
---------

SHA-256 of the build products of ``make handoff`` that are not committed, as
the clean clone of commit a566251 built them in ``build/handoff``:

================================ ==================================================================
File                             SHA-256
================================ ==================================================================
``sfg.gds``                      4b3b1033059d7553408695a9dc408c176004335e010034156e5485f5d5af3666
``sfg.v``                        304a9e5f0fdb96633903cb2b5f6bce5f4cf406bd2eba3471967a2c0fe21bdddd
``sfg_slow.spef``, ``_typical``, 93f183056d8baf184ddde2dc8e9f4f93502de945c614ef9e2396a705f16923bf
``_fast``
``6_final.def`` (not a view)     0a859dc81deec7d37d7f466b62a1a849fec984d5ae6e79e1fc8540bc5b87773e
================================ ==================================================================

The GDS and SPEF checksums hold their write dates, so a rebuild gives other
checksums for the same content (the first cut's clone gave a381a69e... and
0466d1bb...).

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

``runs/worst_paths.rst`` was regenerated on the record sign-off of flow run
35, the layout of this release: setup +35.9 ps at SS in ``func`` (the PI
loop's correction sum), the filter's stages +50.0 ps, the stream port
registers +53.6 ps; hold +13.7 ps at FF on the scan chains.
