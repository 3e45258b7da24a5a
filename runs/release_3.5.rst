Release 3.5
===========

Release 3.5 keeps release 3.4's layouts of both levels (flow runs 45 and 48,
the same final DEF and GDS) and rewrites their timing views, so that each
view times the layout as OpenSTA does. The RTL, the constraints, the flow and
the limits are release 3.4's. The project's timing-view check now holds the
setup and hold of every input port to the layout, with no allowance.

Release 3.5 is commit d2890c8. Its sign-off configurations are
``signoff/sfg.toml`` and ``signoff/sfg_w256.toml``, with the locked limits
``signoff/sfg.limits.toml`` and ``signoff/sfg_w256.limits.toml``, and its
views are in ``views/`` and ``views_w256/``.

**Both levels are signed off.** ``make signoff`` in a clean clone of
d2890c8, beside the lock, with an empty build folder, rebuilt both layouts
and views and gave SIGNOFF PASS for ``sfg`` (29 passed) and for
``sfg_w256`` (29 passed), with every project check passing on both levels,
and exited 0 after 121 minutes. ``signoff/pending`` is empty.
In the same clone, ``signoff run signoff/sfg.toml --release`` gives SIGNOFF
PASS sfg, 30 passed, nothing open (30 minutes), and ``signoff run
signoff/sfg_w256.toml --release`` gives SIGNOFF PASS sfg_w256, 30 passed,
nothing open (31 minutes).

The timing views
----------------

On release 3.4, ``make check-liberty`` failed one figure on ``sfg``: the slow
view asked for -45.84 ps of hold at ``act_valid``, where OpenSTA gives
-55.36 ps on the layout, 0.97 ps past the tolerance of 8.55 ps. The port's
worst early path runs through its input buffer and hold buffer
``input428`` into input ``A2`` of the ``AOI221xp5`` ``_64796_`` and on to
``u_timing.sample_toggle``. Input ``B2`` of that gate is driven by
``rebuffer1253``, a repair buffer on the same net as ``A2``, so both inputs
carry one signal on two nets. The view's writer runs in the router, whose
timer takes two inputs of a gate that carry one signal as switching
together and shortens the gate's early arcs: ``report_dcalc -min`` on
``A2`` to ``Y`` shows "Inputs that switch together: delay -10.014" at the
slow corner, and the path's ``A2`` arc is 17.25 ps there against OpenSTA's
26.77 ps. ``scripts/check_liberty_ports.tcl`` run in the router in place of
OpenSTA gives -45.84 ps, the view's figure. The check's allowance for joined
inputs looked only for two inputs on one net, and this path has none.

A survey of the slow corner of flow run 45 in the router
(``tools/joint_inputs_survey.tcl``), with ``report_dcalc -min`` on one arc
of each sampled gate:

============================================== ========= ======= =============
Inputs of one gate                             Pairs     Sampled Shortened
============================================== ========= ======= =============
On one net                                     1,309     437     103 (the 334
                                                                 others are
                                                                 spare gates
                                                                 with tied
                                                                 inputs)
On nets joined through buffers only            3         3       3
On nets joined through an odd number of        1,353     451     428 (the 23
inverters                                                        others are
                                                                 scan flops)
None of these (gates, not pairs)               29,381    403     1
============================================== ========= ======= =============

The one unrelated gate that the timer shortens is an ``AOI22xp33`` whose
``A1`` and ``B1`` come from two ``AND2x2`` gates that share an input. So the
timer's rule reaches past any net-based test that the check could make.

The mend takes the rule out of the views: the writer sources the timer
settings ``tools/view_timer.tcl``, which times each input of a gate alone,
as OpenSTA does. The rewritten views of both levels pass every figure, and
``scripts/check_liberty_ports.tcl`` and ``scripts/check_liberty.py`` now
hold the setup and hold of each input port (678 figures a corner, from 71)
to within 8 ps and 1%, with no allowance:

============ ====================== ====================== ========================
Level        Largest setup or hold  Largest other figure   Release 3.4's views
             difference             (clock-to-output)      against the new check
============ ====================== ====================== ========================
``sfg``      0.41 ps                7.84 ps (``apb_``,     1 of 678 fails (slow:
                                    slow)                  ``act_valid`` hold)
``sfg_w256`` 0.55 ps                5.24 ps (``mir_``,     4, 3 and 2 of 678 fail
                                    slow)                  (slow, typical, fast)
============ ====================== ====================== ========================

Release 3.4's derivative views passed the old check, which took each port
group's worst setup, but asked 777.09 ps of setup at ``apb_paddr[11]`` in the
slow view where OpenSTA gives 758.99 ps, and 14.5 ps more hold at
``act_pos[10]``. The new views move hold tables by up to 11.9 ps (``sfg``)
and 14.5 ps (``sfg_w256``) and setup tables by up to 0.9 and 21.2 ps, all
toward OpenSTA. The abstracts, mode constraints, skew schedules and spare
group tables are unchanged byte for byte. ``make check-cases`` on both
levels fails every check on its bad input, including views with the hold of
``fbo_ready`` 30 ps over and under the layout's and a layout table without
that hold.

Other changes
-------------

* ``eco/`` holds again the scripts, patches and sign-off configurations of
  ECO 1 (release 1.1, commit c8d4c32) and ECO 2 (release 3.2, commit
  7cc8b15), byte for byte as at those commits, outside the build and CI
  (``eco/README.rst``).
* *Saddleback-SFG interface*, Readout, mirror side: a subframe that the fetch
  side abandons is handed over as no half; the rule of one first or empty
  half per accepted subframe names the subframes that are not abandoned.
  The design is unchanged.

Runs
----

* ``make signoff`` in a clean clone of d2890c8 beside the lock, build folder
  empty: synthesis and flow to GDS of each
  level, the hand-off views, ``signoff run signoff/sfg.toml --record`` and
  ``signoff run signoff/sfg_w256.toml --record`` (each SIGNOFF PASS, 29
  passed; not applicable: frozen, antenna, levels, faults, record), and
  ``make pd-checks`` of each level (``check-liberty`` 678 of 678 figures at
  each corner of both levels). Exit 0, 121 minutes. The record runs wrote
  the same figures into ``runs/signoff.csv`` as release 3.4's, so the file
  is unchanged. The rebuilt layouts are flow runs 45 and 48 again, byte for
  byte (section Checksums), so ``runs/runs.csv`` gains no row.
* ``make check-liberty`` and ``make check-cases`` of both levels in the work
  tree, on the rewritten views of flow runs 45 and 48: every figure passes,
  and every check fails its bad input.
* ``tools/joint_inputs_survey.tcl`` on flow run 45's slow corner (the table
  above).
* ``signoff run signoff/sfg.toml --release`` and then ``signoff run
  signoff/sfg_w256.toml --release`` in the same clone, each with its own
  ``--out``: the last lines of each report read
  "SIGNOFF PASS sfg: 30 passed; not applicable: frozen, antenna, levels,
  faults" and "SIGNOFF PASS sfg_w256: 30 passed; not applicable: frozen,
  antenna, levels, faults". Their mutant checks, main testbench alone, leave
  the same survivors as release 3.4's (27 of 30 and 19 of 20 on each level).

Figures
-------

The record runs' figures equal release 3.4's, on the same layouts: ``sfg``
setup +19.7 ps (func SS), hold +13.7 ps (FF) and +36.8 ps (SS), shift +2.95
ns, cell area 6,926.1 um2, power 164.9 mW, IR drop 1.63%, 44,048 placed and
34,275 synthesized cells; ``sfg_w256`` setup +68.6 ps, hold +13.8 ps (FF)
and +38.3 ps (SS), shift +2.85 ns, cell area 7,185.2 um2, power 137.5 mW, IR
drop 1.72%, 44,805 placed and 35,312 synthesized cells. Mutants 28 of 30 and
20 of 20 on both levels.

Checksums
---------

The clean clone's build products against the work tree's, which built
release 3.4's layouts:

=============================== ================================================================
File                            SHA-256 (both builds)
=============================== ================================================================
``sfg`` final DEF               88c03ea2c3a5ee401b6e2af4e22ecb2494cb37f42d7589888e99b6ef83214ee6
``sfg.v``                       4503ef2a4f8650bab33cebc9f863fbe62cd3a511db13fe49f19b9519b9c9f08c
``sfg_slow.spef``, no ``*DATE`` 9f1e36b79eadb8a144f6dd1159fe38f9a3d7d677ea46a5c19ac6d644ba0c3e68
``sfg_w256`` final DEF          5f21988e406da4c97082d4335d5273aaedc796578ba4bce603ddb9bccd9cb204
``sfg_w256.v``                  3ab6258b3f35ca00897acde46cc1c2a903e7497bb5aad1b94f498377bba3de27
``sfg_w256_slow.spef``, no      27799baf4862148eb492c30b919368e650a3e72a606a561f79ea3d961873755a
``*DATE``
=============================== ================================================================

The GDS files differ in their time stamps only: ``strmcmp`` finds both
levels' GDS equal to the work tree's. The final DEFs and netlists equal
those of release 3.4's record. The SPEF files carry the time of their
extraction in ``*DATE``, so release 3.4's record, which summed whole files,
gives other sums for them.

What is open
------------

Release 3.4's open items stand but for ``check-liberty`` and the clean
rebuild (README, Open items): DRC judged only each level's default draw on
these layouts; mutants drew only the default seed on this RTL; the
derivative's global route leaves one gcell edge one track over the reserve;
``make lockstep`` against release 2.0 fails on ``IRQ_STATUS`` bit 5; CI took
31.2 minutes at its last run, 1.2 over its aim.

