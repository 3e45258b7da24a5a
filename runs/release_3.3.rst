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
--release`` gives SIGNOFF PASS with nothing open.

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
``make LEVEL=sfg_w256 handoff pd-checks             work tree, flow run 44            every check passed, and every
check-cases``                                                                         check failed on its bad input
``signoff run signoff/sfg_w256.toml --release``     work tree at 2117978              SIGNOFF PASS, 30 passed,
                                                                                      nothing open (43 min)
``signoff run signoff/sfg_w256.toml --only          work tree at 0380edc's RTL        PASS, 29 of 30 and 20 of 20
bench,mutants --seed 2``                                                              (``runs/mutants.rst``)
``make lockstep-levels``, seeds 1 to 3              work tree                         LOCKSTEP PASS in each
                                                                                      (``doc/checks.rst``)
``make lockstep-levels-case``                       work tree                         LOCKSTEP FAIL in each, as it
                                                                                      must
``make -f tests/unit/unit.mk unit``                 work tree                         11 of 11 passed
=================================================== ================================= ===============================

The verdict line of the release run::

    SIGNOFF PASS sfg_w256: 30 passed; not applicable: frozen, antenna, levels, faults

The release run held the goals (4 of 4: logic power 20.20 mW against
27.7, cell area 7,149.1 um2 against 7,700, throughput 1200.0 against
1199.9, die 59,457 um2 against 59,460) and the record (17 of 17 figures as
recorded by the ``--record`` run). Coverage is 100% of lines and branches by
the main testbench alone.
