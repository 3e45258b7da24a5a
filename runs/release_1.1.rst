Release 1.1
===========

Release 1.1 of ``sfg`` is commit c8d4c32: the layout of ECO 1 (flow run 25,
``runs/eco1.rst``) on the routed database of release 1.0, with the filter's
ties rounded to even. Its views are in ``views/eco1/`` and its figures in the
``sfg-eco1`` rows of ``runs/signoff.csv``. Release 1.0 (commit ac4d0cf,
``runs/release_1.0.rst``) is built and signed off by the same ``make
signoff`` first, from the main tree, whose RTL, scripts and layout flow are
those of release 1.0. Its bench now has the three cases of release 1.1.

What was run
------------

=================================================== ================================= ===============================
Run                                                 Where                             Verdict
=================================================== ================================= ===============================
``signoff run signoff/sfg_eco1.toml --record``      main checkout, commit 9f4f2e4     SIGNOFF PASS
(run 25), ``make eco1-pd-checks``                                                     every project check passed
``bash .ci/run`` with an empty ``HOME``             clean clone of c8d4c32            8 passed, 0 failed (12 min)
``make signoff``, then ``make handoff``, with an    clean clone of c8d4c32            SIGNOFF PASS for both levels,
empty build folder                                                                    every project check passed
``signoff run signoff/sfg_eco1.toml --release``     main checkout, commit c8d4c32     SIGNOFF PASS, nothing open
=================================================== ================================= ===============================

The verdict lines::

    run 25        SIGNOFF PASS sfg-eco1: 30 passed; not applicable: antenna, levels, faults, record
    CI            8 passed, 0 failed
    clean clone   SIGNOFF PASS sfg: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
                  every project check passed
                  SIGNOFF PASS sfg-eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
                  every project check passed
                  eco1-equiv: Verdict: EQUIVALENT (exit 0)
    release run   SIGNOFF PASS sfg-eco1: 31 passed; not applicable: antenna, levels, faults

The release run read the layout that the main checkout had built at commit
c8d4c32, whose final DEF has the clean clone's SHA-256, and its ``record``
check held its figures to ``runs/signoff.csv``. The clean clone lies outside the project's parent folder, so its sign-off
found no locked limits to compare and gave ``lock`` as not applicable. The
main checkout's runs compared them and passed (``lock``).

Reproduction
------------

``make signoff`` in the clean clone rebuilt both levels from synthesis to
GDS in 55 minutes and 21 seconds and gave the same results:

============================== =============================================================
Compared with                  Result
============================== =============================================================
Release 1.0 final DEF          same SHA-256 as release 1.0, 5b364f6c371140fb322e834aec2793ca4c454e616d82c374455ccfa359eb383f
ECO 1 final DEF                same SHA-256 as run 25, b298efcc40db07f50b0aa747661f06d26ed845eacb940d3e0c3cc8a433198db4
Committed views                every rebuilt view of both levels byte for byte the same as
                               the committed one in ``views/`` and ``views/eco1/``, and
                               both sign-offs' ``rebuilt`` checks passed
``runs/signoff.csv``           rewritten by both ``--record`` runs with the same content (no
                               change in the clone's working tree)
============================== =============================================================

``make handoff`` then found every view of both levels up to date and wrote
nothing new.

Checksums
---------

SHA-256 of the build products of ``make handoff`` for release 1.1 that are
not committed, as the clean clone of commit c8d4c32 built them in
``build/eco1/handoff``:

================================ ==================================================================
File                             SHA-256
================================ ==================================================================
``sfg.gds``                      85913d26e5298505a594f42ddff7a2bcf55fbcb56e93e7563eb53d5d0485f254
``sfg.v``                        5366bffd1e0327ee222b58c3d145858a5be5c34f9d5c2b7365e8fb9e2449e83d
``sfg_slow.spef``, ``_typical``, 661ae345407a15198ac6284b425f1d32d3032cf8c8c7aa833e5daf09c84119e3
``_fast``
``6_final.def`` (not a view)     b298efcc40db07f50b0aa747661f06d26ed845eacb940d3e0c3cc8a433198db4
================================ ==================================================================

The GDS and the SPEF files carry the time at which they were written, so
each build gives other checksums for them. The three SPEF files are one
extraction, written once for each corner name.

Not checked
-----------

* DRC: each sign-off run judges 128 of the die's 638 windows. Four draws on
  the ECO's layout judged the 18 windows that it touched, and the rest of
  the die only as far as those draws fell in it (``runs/eco1.rst``). The
  platform has no fill rules.
* LVS: ASAP7 has no LVS deck. The sign-off traced the GDS's metal and vias to
  the cells' pins and extracted no device.
* Antennas: the kit has no antenna rules, so the ``antenna`` check had
  nothing to judge.
* The SRAM macros have typical timing views only and no layout of their own,
  so timing, power and IR drop through them are estimates.
* Equivalence of the final netlist is compared with ``scan_en`` = 0, and the
  tool layer's proof of the ECO pairs no registers one to one.
* The open items of the README, among them the surviving mutants and the
  bench's blind spot for a false sample in the first core cycle after a
  core reset.
