Release 3.3
===========

Release 3.3 adds the derivative ``sfg_w256`` beside ``sfg``, whose release
stays 3.2. The derivative's line stores are built from eight 256 x 256
macros, and it meets release 3.0's grade in release 3.2's outline (plan,
section Derivative with 256-bit line stores; *Saddleback-SFG interface*,
Level sfg_w256). Its sign-off configuration is ``signoff/sfg_w256.toml``
with the locked limits ``signoff/sfg_w256.limits.toml``, its figures are the
``sfg_w256`` rows of ``runs/signoff.csv``, and its views are in
``views_w256/``. Its layout is flow run 44 (``runs/derivative.rst``).

Release 3.3 is commit 867ebc3 (tag ``release-3.3``, local). The release run
of ``sfg_w256`` began at commit 2117978, and the two commits up to 867ebc3
change the unit testbenches' thread count and CI alone. Later commits change
records, documents and tests outside the sign-off only.

**The derivative is signed off.** ``signoff run signoff/sfg_w256.toml
--release`` gives SIGNOFF PASS with nothing open, and ``make signoff`` in a
clean clone of 867ebc3 beside the lock, with an empty build folder, signed
off both levels, passed every project check of both, and rebuilt release
3.1's and release 3.2's final DEFs and the derivative's exactly. ``signoff
run signoff/sfg_eco2.toml --release`` in that clone gives SIGNOFF PASS with
nothing open for ``sfg`` too, on the tree that release 3.3 leaves it in (its
register file's ``ID`` parameter, the shared constraints' macro list, the
testbench's new cases, the level-aware scripts).

What was run
------------

=================================================== ================================= ===============================
Run                                                 Where                             Verdict
=================================================== ================================= ===============================
``make LEVEL=sfg_w256 finish`` (flow run 44)        work tree                         routed with 0 violations, no
                                                                                      global-route overflow
``signoff run signoff/sfg_w256.toml --record``      work tree, flow run 44            28 passed; ``rebuilt`` failed,
                                                                                      since the views were not yet
                                                                                      committed (44 min)
``make LEVEL=sfg_w256 handoff pd-checks``,          work tree, flow run 44            every check passed, and every
``check-cases``                                                                       check failed on its bad input
``signoff run signoff/sfg_w256.toml --release``     work tree at 2117978              SIGNOFF PASS, 30 passed,
                                                                                      nothing open (43 min)
``signoff run signoff/sfg_w256.toml``, bench and    work tree at 0380edc's RTL        PASS, 29 of 30 and 20 of 20
mutants only, ``--seed 2``                                                            (``runs/mutants.rst``)
``make lockstep-levels``, seeds 1 to 3              work tree                         LOCKSTEP PASS in each
                                                                                      (``doc/checks.rst``)
``make lockstep-levels-case``                       work tree                         LOCKSTEP FAIL in each, as it
                                                                                      must
``make -f tests/unit/unit.mk unit``                 work tree                         11 of 11 passed
``make signoff`` (both levels: flows, ECO 2, views, clean clone of 867ebc3 beside the  SIGNOFF PASS sfg_eco2, 30
sign-offs with ``--record``, project checks)        lock, empty build folder          passed; SIGNOFF PASS sfg_w256,
                                                                                      29 passed; every project check
                                                                                      of both passed; no error (144 min
                                                                                      with a 19-minute pause, beside
                                                                                      other runs)
``signoff run signoff/sfg_eco2.toml --release``     the same clone at 867ebc3         SIGNOFF PASS sfg_eco2, 31
                                                                                      passed, nothing open (27 min)
``bash .ci/run``, empty ``HOME``                    clean clone of bdf7265            9 passed, 0 failed, 44.1 min
                                                                                      (machine shared, load about 19)
``bash .ci/run``, empty ``HOME``                    clean clone of 014751a, idle      9 passed, 0 failed, 22.6 min
                                                    machine
``--only drc --seed N -j 2``, N = 4, 17, 46, 2,     work tree, flow run 44's GDS      0 judged markers
26, 45                                                                                (section DRC coverage of
                                                                                      ``runs/drc_coverage.rst``)
=================================================== ================================= ===============================

The clean clone's ``make signoff`` paused once for 19 minutes, stopped by
hand so that its first sign-off would not run beside the derivative's
release run in the work tree.

The verdict line of the release run::

    SIGNOFF PASS sfg_w256: 30 passed; not applicable: frozen, antenna, levels, faults

The release run held the goals (4 of 4: logic power 20.20 mW against
27.7, cell area 7,149.1 um2 against 7,700, throughput 1200.0 against
1199.9, die 59,457 um2 against 59,460) and the record (17 of 17 figures as
recorded by the ``--record`` run). Coverage is 100% of lines and branches by
the main testbench alone.

Reproduction
------------

The clean clone's ``make signoff`` ran every synthesis, release 3.1's flow to
GDS, ECO 2, the derivative's flow to GDS, the views, both sign-offs and the
project's checks of both levels.

============================== =============================================================
Compared with                  Result
============================== =============================================================
Release 3.1's final DEF        same SHA-256, 29c606677a3bc72bd25d9d53162e258abb273bd31dd523b6f37b5325b4a7568b
Release 3.2's final DEF        same SHA-256, 52604cd75555e7c2def1d03fdcd09f03331b0343b555b8ba3b376249a3a10fda
``sfg``'s release netlist      same SHA-256 as before the derivative's register-file
                               parameter, 0414849898041ac62ba282650f607ee15c1a9e44840455e020080477b407c99e
``sfg_w256``'s final DEF       same SHA-256 as the work tree's (flow run 44),
                               81c1fb0d7668588cd8d5db74c4388553e23bfa9eccd519bb2283a130c6cc8d79
``sfg_w256``'s netlist         same SHA-256 as the work tree's
``sfg_w256``'s GDS             same content as the work tree's by ``strmcmp`` (the files
                               differ in their header dates)
Committed views, both levels   every rebuilt view byte for byte the same as the committed
                               one in ``views/`` and ``views_w256/``
``runs/signoff.csv``           unchanged by both ``--record`` runs
============================== =============================================================

Checksums
---------

SHA-256 of the derivative's build products of ``make LEVEL=sfg_w256
handoff`` that are not committed, from the work tree:

========================= ================================================================
File                      SHA-256
========================= ================================================================
``sfg_w256.gds``          f4fcc62bd32d95d87f2e526cbeb48b1c6ddc767bccf94b7d36174f078ad8f6ba
``sfg_w256.v``            046a0c01fd432c83ada267f64fd6b5059cb10abb0e89014b417f78d42c54ce3d
``sfg_w256_slow.spef``    638842d263c30f8251441533118fc709f8c2dc63254beca011e6952503b66933
                          (the SPEF files differ between builds only in their date line)
========================= ================================================================

What was not checked
--------------------

* The DRC deck judged 318 of the derivative's 616 windows over seven
  draws, and 121 of the 248 windows over its channels and macro edges
  (``runs/drc_coverage.rst``); the others were judged by no run.
* The macros have typical timing views only, so timing through them is an
  estimate with a 10% derate.
* No ATPG was run; the scan chains are checked by shifting (``check-scan``).
* ``make lockstep`` against release 2.0 fails on ``WRITE_REFUSED`` (README,
  open items), as it has since release 3.2.
