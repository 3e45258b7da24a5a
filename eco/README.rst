Retired ECOs
============

The scripts, patches and sign-off configurations of the two ECOs that later
layouts replaced. Neither ``make`` nor CI reads this folder: each file runs
only in a checkout of the commit named below, where it lay at the path given.
Every file here equals that commit's copy byte for byte.

ECO 1, release 1.1, commit c8d4c32
----------------------------------

The filter's round-half-to-even rounding as a functional ECO on release 1.0's
routed layout (``runs/eco1.rst``). Release 2.0 holds that function in its RTL.

========================== =============================== =====================================
File here                  Path at c8d4c32                 What it is
========================== =============================== =====================================
``eco1.mk``                ``eco/eco1.mk``                 Make rules of the ECO level
``eco1.tcl``               ``eco/eco1.tcl``                Netlist edits on the routed database
``relocate_design.py``     ``eco/relocate_design.py``      Points the design description at the
                                                           patched copy of the sources
``rounding.patch``         ``eco/rounding.patch``          Patch of RTL, model, tests and
                                                           documents
``sfg_eco1.toml``          ``signoff/sfg_eco1.toml``       Sign-off configuration of release 1.1
========================== =============================== =====================================

ECO 2, release 3.2, commit 7cc8b15
----------------------------------

``WRITE_REFUSED`` (``IRQ_STATUS`` bit 5) and its enable, made in the metal
layers of release 3.1 with 18 of its spare cells (``runs/eco2.rst``,
``runs/release_3.2.rst``). From release 3.4, ``sfg`` is laid out from RTL
that holds that function.

================================ ================================= ==================================
File here                        Path at 7cc8b15                   What it is
================================ ================================= ==================================
``eco2.tcl``                     ``eco/eco2.tcl``                  Metal-only patch: spare cells
                                                                   and the nets that it rewires
``release_3.1/apb_regs.sv``      ``eco/release_3.1/apb_regs.sv``   Release 3.1's register file,
                                                                   which the base layout is built
                                                                   from and the patch changes
``sfg_eco2.toml``                ``signoff/sfg_eco2.toml``         Sign-off configuration of
                                                                   release 3.2
================================ ================================= ==================================
