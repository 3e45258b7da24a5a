Release 2.0
===========

Release 2.0 of ``sfg`` is commit d80af6d (tag ``release-2.0``, local): the RTL
of release 1.1 with 52 more clock gates (commit 63adfa8), synthesized with
the full cell set and laid out anew on an outline derived from that
synthesis, flow run 27 (``runs/power_area.rst``). Its views are in
``views/`` and its figures in the ``sfg`` rows of ``runs/signoff.csv``.
Releases 1.0 and 1.1 are rebuilt from commit c8d4c32.

What was run
------------

=================================================== ================================= ===============================
Run                                                 Where                             Verdict
=================================================== ================================= ===============================
``signoff run signoff/sfg.toml --record``           main checkout, layout of run 27   SIGNOFF PASS
``signoff run signoff/sfg.toml --release``          main checkout, commit d80af6d     SIGNOFF PASS, nothing open
``signoff run signoff/sfg.toml --release``          main checkout, commit 608954d     SIGNOFF PASS, nothing open
again, with the project's row in                                                      of the sign-off's checks
``signoff/pending``
``make pd-checks``                                  main checkout, layout of run 27   every check passed but
                                                                                      ``check-liberty`` (1 figure)
``make signoff``, then ``make handoff``, with an    clean clone of d80af6d            SIGNOFF PASS; every project
empty build folder                                                                    check passed but
                                                                                      ``check-liberty`` (1 figure)
``bash .ci/run`` with an empty ``HOME``             clean clone of d80af6d            7 passed, 0 failed (12.5 min)
=================================================== ================================= ===============================

The verdict lines::

    record run    SIGNOFF PASS sfg: 29 passed; not applicable: frozen, antenna, levels, faults, record
    release run   SIGNOFF PASS sfg: 30 passed; not applicable: frozen, antenna, levels, faults
    again at 608954d  SIGNOFF PASS sfg: 30 passed; not applicable: frozen, antenna, levels, faults
    clean clone   SIGNOFF PASS sfg: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
                  check-liberty: FAIL fbi clk_core setup_ps: view 130.57 ps at fbi_valid, layout 140.23 ps
                  at fbi_valid, allowed 9.40; every other project check passed
    CI            7 passed, 0 failed

The release run held the recorded figures to ``runs/signoff.csv``
(``record``, 17 of 17) and the goals of ``signoff/sfg.toml``: logic power
20.17 mW (at most 24.5), cell area 7,159.7 um2 (at most 7,350), die 60,059
um2 (at most 60,060 and the specification's 61,830), throughput 1062.5
Mpix/s. Its mutant figure is the locked bench's alone (28 of 30, 20 of 20),
since extra benches do not count at a release.

``check-liberty`` fails on the setup of ``fbi_valid`` in the slow view,
which the view's writer puts 9.7 ps under the timer's figure
(``doc/checks.rst``); the README lists it as open, and ``signoff/pending``
holds it as a row of the project's own (key ``check-liberty``), which the
sign-off does not judge. ``make pd-checks``, and
so ``make signoff``, end with that error after the sign-off has passed.

Reproduction
------------

The clean clone was built with ``make finish`` (synthesis to GDS, about 7
minutes), then ``make signoff``, which found the layout up to date, wrote
the views, signed off and ran the project's checks in 21 minutes. It gave
the same results:

============================== =============================================================
Compared with                  Result
============================== =============================================================
Final DEF of flow run 27       same SHA-256, 9f45fa5df4e51eaa16faf81d6a3ff4184007449a9deb4cc26e31f79604444b2e
Committed views                every rebuilt view byte for byte the same as the committed
                               one in ``views/``, and the sign-off's ``rebuilt`` passed
``runs/signoff.csv``           rewritten by ``--record`` with the same content (no change
                               in the clone's working tree)
Netlist ``sfg.v``              same SHA-256 as the main checkout's
GDS and SPEF                   the same but for their dates: the SPEF's ``*DATE`` line
                               is the only difference, and KLayout's layout comparison
                               found the two GDS files equal
============================== =============================================================

``make handoff`` then found every view up to date and wrote nothing new.
The clean clone lies outside the project's parent folder, so its sign-off
found no locked limits to compare and gave ``lock`` as not applicable; the
main checkout's runs compared them and passed.

Checksums
---------

SHA-256 of the build products of ``make handoff`` that are not committed, as
the clean clone of commit d80af6d built them in ``build/handoff``:

================================ ==================================================================
File                             SHA-256
================================ ==================================================================
``sfg.gds``                      d08bcc995c50417ec1806e6c2b0ef99d0b3a6cf908003776c9b4649a8b576a89
``sfg.v``                        983374f5776dfdee36fd94882e7644875cd55814dad3937b0ebd4a52ac98dfc1
``sfg_slow.spef``, ``_typical``, f45f6429ca5344541f3d3f5912de6fc60e51318ac65a9d0bb7ad5e05264396c6
``_fast``
``6_final.def`` (not a view)     9f45fa5df4e51eaa16faf81d6a3ff4184007449a9deb4cc26e31f79604444b2e
================================ ==================================================================

The GDS and SPEF checksums hold their write dates, so a rebuild gives other
checksums for the same content.
