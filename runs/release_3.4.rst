Release 3.4
===========

Release 3.4 mends two faults that both levels had, and lays out ``sfg`` and
``sfg_w256`` again from their RTL. Their ports, pins, outline, budgets and
limits are release 3.3's.

* A subframe that the frame buffer ended with the next ``fbr_sof`` before its
  first half was full stayed in the fetch side's count of accepted
  subframes, as it must, since its token still comes. The next subframe was
  therefore accepted for the token after it, and at the ended subframe's
  token the mirror side dropped that subframe's first half as one of another
  index. Each later token then found the subframe of the token after it, so
  the display stayed dark until a reset or a pause of a whole token period.
  The fetch side now hands the ended subframe's partly filled first half to
  the mirror side as an empty half, which stands for the subframe until its
  token. At that token the half returns and the token is missed and counted,
  and every later subframe shows at its own token (*Saddleback-SFG
  interface*, Readout).
* ``COUNTS`` showed the counts straight from their synchronizer. On a core
  or mirror reset the Gray bits clear at different times on their way
  through it, so a read could show a value that the count never held (3
  instead of 2 or 0). A domain's two counts now read 0 while the APB domain
  sees that domain's reset (Registers, Status events).

The mend needs seven new flops, two of them on ``clk_mir``, and 32 gates
that mask ``COUNTS``, where release 3.2's spare groups hold one ``clk_mir``
flop in all and one flop and eleven gates a group. So ``sfg`` leaves the
metal-only line of releases 3.1 and 3.2, and is synthesized and laid out from
``rtl/`` (flow run 45), like the derivative (flow run 48,
``runs/derivative.rst``). The spare groups of both layouts are unused.

Release 3.4 is commit 6a03047. Its sign-off configurations are
``signoff/sfg.toml`` (with the locked limits ``signoff/sfg.limits.toml``) and
``signoff/sfg_w256.toml``, its figures are the ``sfg`` and ``sfg_w256`` rows
of ``runs/signoff.csv``, and its views are in ``views/`` and
``views_w256/``.

**Release 3.4 is not signed off.** ``signoff run signoff/sfg.toml --release``
gives SIGNOFF PASS with nothing open on flow run 45, and ``signoff run
signoff/sfg_w256.toml --release`` gives SIGNOFF PASS with nothing open on
flow run 48, and the record runs give SIGNOFF PASS for both. But one figure
of ``check-liberty`` fails on ``sfg`` (the slow view's hold at
``act_valid``, 0.97 ps past the tolerance), so ``make signoff`` ends in an
error, and no ``make signoff`` ran from a clean checkout of 6a03047.
Release 3.5 keeps these layouts, mends the views and is signed off from a
clean checkout (``runs/release_3.5.rst``).

Layouts
-------

``sfg``'s layout is flow run 45, the normal flow's first run on the mended
RTL. It routed with no global-route overflow and no violation, and its
post-route stage resized four cells. The derivative's first run on the
mended RTL, flow run 46, needed the global-route gate to allow edges one
track over the reserve beside line store 2's pins, and its record sign-off
passed, but the floorplan check's spare reach failed at 57.5 um for a
register that global placement had left over a macro. Flow run 48 places
the spare groups for that and is the derivative's layout
(``runs/derivative.rst``).

Tests of the two faults
-----------------------

Both tests were written from the specification and run first on release
3.3's RTL, where they fail, and then on the mended RTL, where they pass, on
both levels.

* The main testbench's ``+test=readout`` run ends with four phases at
  16,384-cycle tokens (``LOOP`` = 0, ``INC_NOM`` = 0xFFFFFFFF), with
  200-beat subframes sent as fast as ``fbr_ready`` allows, each checked at
  the ports (shows with their ``mir_sub`` and data within 7 ``clk_mir``
  cycles of their tokens, and the steps of ``COUNTS``):

  ================================================= ====== ====== ===== ====
  Phase                                             Shown  Misses Drops Cuts
  ================================================= ====== ====== ===== ====
  Third subframe ended after 50 beats by the next   6      1      0     0
  ``fbr_sof``, four tokens after
  Ended early by a restart of its index, which is   2      1      1     0
  dropped
  Shown subframe ended after its first half, the    2      1      0     1
  next one before its first half
  Subframe abandoned at its token's miss            2      1      1     0
  ================================================= ====== ====== ===== ====

  On release 3.3's RTL the first phase gave ``subframe 23 not started
  within 7 clk_mir of token 8`` at every later token, and 2 shown with 5
  misses; the second and third phases failed too. The fourth passes on
  release 3.3's RTL as well, since an abandon at its own token leaves no
  offset; a planted fault in the mended fetch side failed it. The run's
  simulated time grew from 234 to 466 us, its wall time from about 4 to 5 s
  in the project's simulator and from 14 to 22 s in Verilator.
* The register file's unit testbench drives the Gray count inputs with
  mixed values (for example the miss count 0x6B falling to 0x40 bit by bit)
  while each domain's reset is seen, and reads ``COUNTS`` in every access:
  each read must show the held value or 0, and 0 while the reset is seen.
  Release 3.3's register file read ``ff7f05c8`` for a held ``964d05c8``
  (24 failed reads); the mended one passes 286,026 checks.

What was run
------------

=================================================== ================================= ===============================
Run                                                 Where                             Verdict
=================================================== ================================= ===============================
``make bench``, both levels (12 runs each), and     work tree at 0c89ed8's RTL and    every run passed; the new
the new cases on release 3.3's RTL                  testbench                         cases fail on release 3.3's RTL
``make -f tests/unit/unit.mk unit-readout``,        work tree                         PASS (the register file's new
``unit-apb_regs``                                                                     case fails on release 3.3's)
``make finish`` (flow run 45)                       work tree, commit 15d98bb         routed with 0 violations, no
                                                                                      global-route overflow
``make LEVEL=sfg_w256 finish``, runs 46 to 48       work tree, 47d6d36 to 05460c5     runs 46 and 47 failed the
                                                                                      floorplan check's spare reach;
                                                                                      run 48 passes it; all routed
                                                                                      with 0 violations
``signoff run signoff/sfg.toml``, slack and         work tree, flow run 45            PASS, setup +19.7 ps, hold
electrical only                                                                       +13.7 ps
``make signoff`` (both levels: views, sign-offs     work tree at 5d2f3a5 (flow runs   SIGNOFF PASS sfg, 29 passed;
with ``--record``, project checks)                  45 and 46)                        SIGNOFF PASS sfg_w256 (run 46),
                                                                                      29 passed; check-liberty of
                                                                                      sfg failed at one figure; every
                                                                                      check of sfg_w256 passed
``signoff run signoff/sfg.toml --release``          work tree at ff0bcd6, flow run    SIGNOFF PASS sfg, 30 passed,
                                                    45                                nothing open (35 min)
``make LEVEL=sfg_w256 signoff-level``               work tree at 177f64c, flow run    SIGNOFF PASS sfg_w256, 29
                                                                                      passed; every project check
                                                                                      passed
                                                    48
``signoff run signoff/sfg_w256.toml --release``     work tree at 6a03047, flow run    SIGNOFF PASS sfg_w256, 30
                                                    48                                passed, nothing open (36 min)
``make lockstep-levels``, seeds 1 to 3              work tree at 15d98bb              LOCKSTEP PASS in each
``make lockstep-levels-case``                       work tree                         LOCKSTEP FAIL in each, as it
                                                                                      must
``make lockstep`` (against release 2.0), seeds 1    work tree                         LOCKSTEP FAIL in each, on
to 3                                                                                  ``IRQ_STATUS`` bit 5 as before
``make check-floorplan``, both levels               flow runs 45 and 48               29 of 29 and 32 of 32 passed
``make LEVEL=sfg_w256 spare-reach``                 flow runs 46, 47 and 48           FAIL (57.5 um), FAIL (57.6 um),
                                                                                      PASS (54.5 um)
``make worst-paths``, both levels                   flow runs 45 and 48               tables within 0.05 ps of the
                                                                                      sign-off's worst slacks
``bash .ci/run``, empty ``HOME``                    clean clone of b108121, idle      13 passed, 0 failed, 31.2 min
                                                    machine
=================================================== ================================= ===============================


The verdict lines of the release runs::

    SIGNOFF PASS sfg: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS sfg_w256: 30 passed; not applicable: frozen, antenna, levels, faults

Figures
-------

The figures come from the record runs and the project checks on the same
layouts; the release runs held the goals and compared the record. Release
3.3's ``sfg`` (release 3.2's layout) and derivative (flow run 44) stand
beside them.

=================================== ====================== ============ ============ ============ ============
Figure                              Limit                  sfg 3.4      sfg 3.2      sfg_w256 3.4 sfg_w256 3.3
                                                           (run 45)     (run 43)     (run 48)     (run 44)
=================================== ====================== ============ ============ ============ ============
Setup, func SS                      0 ps                   +19.7 ps     +27.8 ps     +68.6 ps     +39.6 ps
Hold, FF                            0 ps                   +13.7 ps     +13.8 ps     +13.8 ps     +13.8 ps
Shift setup, SS                     0 ns                   +2.95 ns     +3.00 ns     +2.85 ns     +2.88 ns
clk_core insertion, SS              350 ps                 283.3 ps     273.3 ps     277.3 ps     278.2 ps
Skew outside the schedule, SS       80 ps                  29.4 ps      28.7 ps      23.5 ps      29.3 ps
Static IR drop, VDD                 2.5%                   1.63%        1.63%        1.72%        1.60%
Logic power (goal)                  27.7 mW                20.99 mW     20.89 mW     20.61 mW     20.20 mW
Power, workload run                 none                   164.9 mW     164.7 mW     137.5 mW     137.1 mW
Cell area (goal)                    7,700 um2              6,926.1 um2  6,925.3 um2  7,185.2 um2  7,149.1 um2
Hold buffers                        10% of cell area       3.73%        4.13%        3.00%        3.00%
SLVT cells                          35%                    2.7%         4.3%         3.3%         2.0%
Placed cells (700 spare)            none                   44,048       43,985       44,805       44,537
Cells after synthesis               100,000                34,275       34,182       35,312       35,519
Coverage, lines and branches        90%                    100, 100     100, 100     100, 100     100, 100
Mutants, all and control (main      26 of 30, 14 of 20     27, 19       27, 19       27, 19       27, 19
testbench alone)
=================================== ====================== ============ ============ ============ ============

The worst setup path of ``sfg`` runs from ``fbr_valid`` under its input
budget into the fetch slice's clock-gate enable and ``fbr_ready``'s flop; the
derivative's runs from the window's taps into the filter
(``runs/worst_paths.rst``, ``runs/worst_paths_w256.rst``). Release 3.4 adds
seven flops and about 40 gates to each level, and both levels' cell areas
rise by under 40 um2.

What is open
------------

* ``check-liberty`` on ``sfg``: one figure of the slow view fails, as above
  (mended in release 3.5).
* DRC: only the default draw of each level was judged on release 3.4's
  layouts (``runs/drc_coverage.rst``).
* Mutants: no seed but the default was drawn on release 3.4's RTL.
* The derivative's global route leaves one gcell edge one track over the
  reserve, which its gate allows (``runs/derivative.rst``).
* ``make lockstep`` against release 2.0 still fails on ``IRQ_STATUS`` bit 5.
* CI takes 31.2 minutes, 1.2 over its aim, with the derivative's four
  layout gates added beside the two function sign-offs.
* No clean clone rebuilt the layouts (section Checksums).

Checksums
---------

SHA-256 of the build products of ``make handoff`` and ``make LEVEL=sfg_w256
handoff`` that are not committed, from the work tree:

========================= ================================================================
File                      SHA-256
========================= ================================================================
``sfg.gds``               8409661fd4be465635de8f5b93271343da818ba9fd7b69d29bdb9dee33ced0f2
``sfg.v``                 4503ef2a4f8650bab33cebc9f863fbe62cd3a511db13fe49f19b9519b9c9f08c
``sfg_slow.spef``         dcf375935a66617e4864de0ca114ebf828401cf35b932a6ddb202d10ad309db2
``sfg_w256.gds``          8fe3c581b948fb31407637098c891513ffd071914de0c57599f3b55ca1bd42be
``sfg_w256.v``            3ab6258b3f35ca00897acde46cc1c2a903e7497bb5aad1b94f498377bba3de27
``sfg_w256_slow.spef``    54c41864b52966a1633e1e94e5d27552296b865d217a8a39505aeee1b181ad1c
========================= ================================================================

The final DEFs are ``88c03ea2c3a5...`` (``sfg``) and ``5f21988e406d...``
(``sfg_w256``). No clean clone rebuilt the layouts in this release; the flows
are content-stamped and ran from the committed files of the commits named
above.
