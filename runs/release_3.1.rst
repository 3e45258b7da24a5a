Release 3.1
===========

Release 3.1 of ``sfg`` is commit b4523af (tag ``release-3.1``, local):
release 3.0 with 50 groups of spare cells in the base layers, so that the
next functional change can be a metal-only ECO on this release's routed
database (plan, section Spare cells). The RTL, outline, constraints, limits
and goals are release 3.0's. The layout is flow run 42 (``runs/spares.rst``),
its views are in ``views/`` and its figures in the ``sfg`` rows of
``runs/signoff.csv``. Release 3.0 is rebuilt from commit e0ef4af.

**Release 3.1 is signed off.** ``signoff run signoff/sfg.toml --release`` in
a clean clone of b4523af gives SIGNOFF PASS with nothing open, and ``make
signoff`` there ends without an error, every project check passing. Later
commits change records and documents only.

What was run
------------

=================================================== ================================= ===============================
Run                                                 Where                             Verdict
=================================================== ================================= ===============================
``make signoff`` (flow, views,                      work tree of the release's        SIGNOFF PASS, 29 passed;
``signoff run signoff/sfg.toml --record``,          commits (flow run 42)             ``check-scan`` failed on the 50
``make pd-checks``)                                                                   spare flops, mended at 3608cf4
``make check-scan``, ``make check-cases``           the same, at 3608cf4              pass; every check failed on its
                                                                                      bad input
``make signoff``, then ``make handoff``, with an    clean clone of b4523af beside the SIGNOFF PASS, 29 passed; every
empty build folder                                  lock                              project check passed; exit 0
                                                                                      (54 min)
``signoff run signoff/sfg.toml --release``          the same clean clone              SIGNOFF PASS, 30 passed,
                                                                                      nothing open (26 min)
``make metal-eco`` with                             work tree, flow run 42            4 nets routed again, 0 router
``tests/cases/metal_eco_demo.tcl``, then                                              violations; ``frozen`` passed,
``signoff run --only frozen`` against the final                                       0 cells added, removed, resized
DEF                                                                                   or moved
``--only drc --seed N -j 2``, N = 15, 22, 20, 2,    work tree, flow run 42            0 judged markers
7, 16                                                                                 (``runs/drc_coverage.rst``)
``bash .ci/run`` with an empty ``HOME``             clean clone of b4523af            7 passed, 0 failed (22.7 min)
=================================================== ================================= ===============================

The verdict lines::

    make signoff   SIGNOFF PASS sfg: 29 passed; not applicable: frozen, antenna, levels, faults, record
                   check_liberty: PASS, 0 of 62 figures failed
                   every project check passed
    release run    SIGNOFF PASS sfg: 30 passed; not applicable: frozen, antenna, levels, faults

The release run held the recorded figures to ``runs/signoff.csv``
(``record``, 17 of 17) and the goals (4 of 4): logic power 20.89 mW (at most
27.7), cell area 6,925.3 um2 (at most 7,700), die 59,457 um2 (at most 59,460)
and throughput 1200.0 Mpix/s (at least 1199.9). Setup slack is +27.8 ps at
SS in ``func`` and hold slack +13.8 ps at FF. At a release the locked
testbench alone counts: coverage 100% of lines and branches, and 27 of 30
and 19 of 20 mutants caught (the survivors are the packer's group opening
held open, a handover synchronizer's first stage inverted, ``u_pp0``'s
write clock inverted and, in the control logic, ``u_apb.rst_apb_late`` held
at 1; the extra benches catch the first and the last). With the extra benches the ``make signoff`` run
caught 28 of 30 and 20 of 20 (``runs/mutants.rst``).

Reproduction
------------

The clean clone's ``make signoff`` ran synthesis, the flow to GDS, the views,
the sign-off and the project's checks in 54 minutes, beside other runs, and
``make handoff`` then found every view up to date.

============================== =============================================================
Compared with                  Result
============================== =============================================================
Final DEF of flow run 42       same SHA-256, 29c606677a3bc72bd25d9d53162e258abb273bd31dd523b6f37b5325b4a7568b
Committed views                every rebuilt view byte for byte the same as the committed
                               one in ``views/``, ``spare_groups.csv`` included, and the
                               sign-off's ``rebuilt`` passed (8 of 8)
``runs/signoff.csv``           rewritten by ``--record`` with the same content
Netlist ``sfg.v``              same SHA-256 as the work tree's
GDS ``sfg.gds``                same content as the work tree's by ``strmcmp``
Project checks                 every check passed
============================== =============================================================

Checksums
---------

SHA-256 of the build products of ``make handoff`` that are not committed, as
the clean clone of commit b4523af built them in ``build/handoff``:

================================ ==================================================================
File                             SHA-256
================================ ==================================================================
``sfg.gds``                      8ffa7e6d17d93d8629e32472b9dae52d4a45da4551a606c1a9d30e944a40b517
``sfg.v``                        688fabfe2059e250e743edc59b00f36f2c1456eac562d82bb2d81dcc688c7f15
``sfg_slow.spef``, ``_typical``, 906ad1526a03beff5e7c12f46b1fdbbe231f7cba2238ae9c26a468c96aa9e2d4
``_fast``
``6_final.def`` (not a view)     29c606677a3bc72bd25d9d53162e258abb273bd31dd523b6f37b5325b4a7568b
================================ ==================================================================

The GDS and SPEF checksums hold their write dates, so a rebuild gives other
checksums for the same content.

Worst paths
-----------

``runs/worst_paths.rst`` was regenerated on the release run in the clean
clone (``make worst-paths``): setup +27.8 ps at SS in ``func`` in the NCO
and loop (``u_timing.p_term[0]`` to ``u_timing.corr[26]``), the filter's
stages +50.9 ps, the stream and mirror port registers +46.5 ps; hold +13.8
ps at FF on the scan chains.

Not checked
-----------

* The spare cells' own function: their inputs are tied and outputs open, so
  no simulation or proof exercises them. ``make metal-eco`` was run once,
  with a patch that keeps the function, and the sign-off's ``frozen`` check
  then passed against this release's final DEF (``runs/spares.rst``).
* DRC: the deck judges 124 of the 616 windows in a run. The default draw
  and six seeds judged 308 windows of this layout with no marker; the other
  308 were judged by no draw (``runs/drc_coverage.rst``).
* The review's open finding S9 (groups spent on outlying registers) and the
  three survivors of mutant seed 4 on release 3.0's RTL were not worked.
* The SRAM macros have typical timing views only, so every figure through
  them is an estimate with a 10% derate.
* CI took 22.7 minutes against its aim of 20. Its sign-off step (bench,
  coverage and mutants) took 19 minutes, since the ``reset_loop`` run adds
  about 10 s to every mutant's run of the extra benches.
