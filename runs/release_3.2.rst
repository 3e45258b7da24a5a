Release 3.2
===========

Release 3.2 of ``sfg`` is commit 7cc8b15 (tag ``release-3.2``, local): release 3.1's layout with
``WRITE_REFUSED`` (``IRQ_STATUS`` bit 5) and its enable (``IRQ_ENABLE`` bit 5)
added in the metal layers alone, ECO 2 (plan, section ECO 2, and
``runs/eco2.rst``). ``rtl/`` holds release 3.2's function. ``make`` rebuilds
release 3.1's layout (flow run 42) from this tree, with release 3.1's register
file kept in ``eco/release_3.1``, and then applies ``eco/eco2.tcl`` to its
final database (``make metal-eco``, flow run 43). The sign-off
configuration is ``signoff/sfg_eco2.toml``: the same locked limits, the
release's resynthesised RTL as ``files.synth``, and ``[frozen]`` with the
base's final DEF as ``start`` and base layers, pins, outline and clock tree
kept. Its figures are the ``sfg_eco2`` rows of ``runs/signoff.csv``, and its
views are in ``views/``.

**Release 3.2 is signed off.** ``signoff run signoff/sfg_eco2.toml
--release`` in a clean clone of 7cc8b15 gives SIGNOFF PASS with nothing
open, and ``make signoff`` in a clean clone of 0878819, whose RTL,
testbench, flow and scripts are the same, ends without an error, every
project check passing. The commits between 0878819 and 7cc8b15 change
records and documents only, and so do the later ones.

What was run
------------

=================================================== ================================= ===============================
Run                                                 Where                             Verdict
=================================================== ================================= ===============================
``make metal-eco``, then ``signoff run --only``     work tree, first attempt          ``electrical`` failed: three
frozen, equiv, rtl, slack, electrical and others                                      pins over the 320 ps slew limit
                                                                                      (``runs/eco2.rst``)
The same, second attempt                            work tree                         frozen, equiv, rtl, slack,
                                                                                      electrical, routing passed
``make signoff`` (flow, ECO 2, views,               clean clone of 0878819 beside the SIGNOFF PASS, 30 passed; every
``signoff run signoff/sfg_eco2.toml --record``,     lock, empty build folder          project check passed; exit 0
``make pd-checks``)                                                                   (73 min, beside other runs)
``signoff run signoff/sfg_eco2.toml --release``     the same clone at 7cc8b15         SIGNOFF PASS, 31 passed,
                                                                                      nothing open (32 min)
``--only drc --seed N -j 3``, N = 54, 31, 15, 67,   work tree, the same GDS content   0 judged markers
71, 66, 62, 48, 36, 24                                                                (``runs/drc_coverage.rst``)
``--only bench,mutants --seed N``, N = 2, 3, 4      work tree, the release's RTL and  every draw meets the bars with
                                                    testbench                         the main testbench alone
                                                                                      (``runs/mutants.rst``)
``make pd-checks``, ``make check-cases``,           work tree, release 3.2's layout   pass; every check failed on its
``make metal-eco-case``                                                               bad input; the patch refused
                                                                                      its own result
``bash .ci/run`` with an empty ``HOME``             clean clone of a040fc3            7 passed, 0 failed (21.9 min)
=================================================== ================================= ===============================

The verdict lines::

    make signoff   SIGNOFF PASS sfg_eco2: 30 passed; not applicable: antenna, levels, faults, record
                   check_liberty: PASS, 0 of 62 figures failed
                   every project check passed
    release run    SIGNOFF PASS sfg_eco2: 31 passed; not applicable: antenna, levels, faults

The record sign-off held the goals (9 of 9): logic power 20.89 mW (at most
27.7), cell area 6,925.3 um2 (at most 7,700), die 59,457 um2 (at most
59,460), throughput 1200.0 Mpix/s (at least 1199.9), and the metal-only
change with 0 cells added, removed, resized or moved and 37 nets rerouted
(at most 40). ``frozen`` passed its four items against release 3.1's final
DEF: base layers, pins, outline and clock tree. Setup slack is +27.8 ps at
SS in ``func`` and hold slack +13.8 ps at FF, as in release 3.1. Coverage is
100% of lines and branches, and the default mutant draw caught 28 of 30 and
20 of 20, 27 and 19 by the main testbench alone. The release run held the
recorded figures to ``runs/signoff.csv`` (``record``, 17 of 17) and the goals
(9 of 9), counting the main testbench alone at the bars.

Reproduction
------------

The clean clone's ``make signoff`` ran both syntheses, release 3.1's flow to
GDS, ECO 2, the views, the sign-off and the project's checks.

============================== =============================================================
Compared with                  Result
============================== =============================================================
Release 3.1's final DEF        same SHA-256, 29c606677a3bc72bd25d9d53162e258abb273bd31dd523b6f37b5325b4a7568b,
                               as release 3.1's record
Release 3.2's final DEF        same SHA-256 as the work tree's,
                               52604cd75555e7c2def1d03fdcd09f03331b0343b555b8ba3b376249a3a10fda
Committed views                every rebuilt view byte for byte the same as the committed
                               one in ``views/``, and the sign-off's ``rebuilt`` passed
                               (8 of 8)
Netlist ``sfg.v``              same SHA-256 as the work tree's
GDS ``sfg.gds``                same content as the work tree's by ``strmcmp``
``runs/signoff.csv``           15 ``sfg_eco2`` rows written by ``--record`` (commit 23c5733)
============================== =============================================================

Checksums
---------

SHA-256 of the build products of ``make handoff`` that are not committed, as
the clean clone built them in ``build/handoff``:

================================ ==================================================================
File                             SHA-256
================================ ==================================================================
``sfg.gds``                      f01aacdc809a8a956eed798a214f17004e29a966ea67d174019a2cdb84142c85
``sfg.v``                        f649091c27d0caed2a051a3d6967317dc218aa3c68c96b1e677771d6275e83a9
``sfg_slow.spef``, ``_typical``, 52e0a9e6232518d29b455d0c584d5083eca84165f8c738a7a7ecd6121c47e18f
``_fast``
``6_final.def`` (not a view)     52604cd75555e7c2def1d03fdcd09f03331b0343b555b8ba3b376249a3a10fda
================================ ==================================================================

The GDS and SPEF checksums hold their write dates, so a rebuild gives other
checksums for the same content.

Worst paths
-----------

``runs/worst_paths.rst`` was regenerated on the release run in the clean
clone (``make worst-paths``): setup +27.8 ps at SS in ``func`` in the NCO
and loop (``u_timing.p_term[0]`` to ``u_timing.corr[26]``), the stream and
mirror port registers +46.5 ps, the filter's stages +50.9 ps; hold +13.8 ps
at FF on the scan chains. The worst APB port path now runs through ECO 2's
read term, at +3004.3 ps. ``make eco-paths`` on the clone's sign-off
extraction gave the routed slack of every new path that ``runs/eco2.rst``
lists, to the 0.1 ps.

Not checked
-----------

* DRC: the deck judges 124 of the 616 windows in a run. The default draw
  and ten seeds judged 364 windows of this layout with no marker, among
  them 41 of the 46 that ECO 2's nets cross. The other five lie over the
  line-store macros and no probed draw picks them; 252 windows were judged
  by no draw (``runs/drc_coverage.rst``).
* The spare flags are off the scan chains, and no test pattern generation
  is run, so the scan coverage that ECO 2 costs is not counted (plan,
  section ECO 2).
* Mutant survivors without a test (``runs/mutants.rst``): the handover
  synchronizer's first stage and ``u_pp0``'s write clock (default draw), a
  ping-pong read enable (seed 2), the packer's group-3 flags and the window's
  frame-last flag (seed 3), and ``rst_apb`` in the shadow reset and
  ``word_sof`` (seed 4).
* CI took 21.9 minutes against its aim of 20 (release 3.1: 22.7). Its
  layout steps now run beside the function sign-off and end after 3.3
  minutes, so the function sign-off alone sets the time: 21.8 minutes, of
  which the bench check took 11.8 (the testbench's build and twelve runs of
  214 s together, where the sign-off suggests 40 s) and coverage and the
  mutant step the rest. No check was dropped to meet the aim, so it is
  missed by about two minutes.
* The review's open finding S9 (groups spent on outlying registers) was not
  mended, and the SRAM macros have typical timing views only.
