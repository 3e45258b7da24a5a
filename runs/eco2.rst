ECO 2: the refused-write flag in metal
======================================

Release 3.2 is release 3.1's final layout (flow run 42) with ``WRITE_REFUSED``
(``IRQ_STATUS`` bit 5) and its enable (``IRQ_ENABLE`` bit 5) added in the
metal layers alone (plan, section ECO 2). ``make`` rebuilds release 3.1's
base from this tree, with release 3.1's register file in ``eco/release_3.1``,
and ``make metal-eco`` applies ``eco/eco2.tcl`` to its final database as the
flow variant ``eco2``. Flow run 43 in ``runs.csv`` is that stage.

The patch
---------

``eco/eco2.tcl`` names each tap by its release 3.1 netlist name and checks it
against the cell and pin that it feeds, takes for each function the nearest
free spare of each kind, frees the spares with ``use_spares`` and rewires
them with database commands. The stage then removes the wire of every net
whose pins changed, routes those nets again and writes the database for the
flow's final report and GDS steps. It adds, removes, resizes and moves no
cell. From its log (``metal_eco.log``)::

    metal_eco: spare spare_apb_7_flop        10.4 um from the centre of its taps
    metal_eco: spare spare_apb_6_flop        68.3 um from the centre of its taps
    metal_eco: eco2: 18 spare cells taken: spare_apb_6_buf_0 spare_apb_6_flop ...
    metal_eco: 36 nets routed again, 163136 cells before and 163136 after, 0 router violations

The first attempt took the read term's complement from ``rebuffer3576`` (an
INVx1) into a NAND2 of ``spare_lsw_4``, 14 um off. The sign-off's
``electrical`` check failed it on three pins over the 320 ps slew limit
(415 ps at ``spare_lsw_4_nand2_1/A``, 408 ps at ``rebuffer3577/A``). The
second attempt, the one released, takes the term itself from the INVx3
``rebuffer3577`` into a NOR2 and an OAI21 of ``spare_readout_5``, 3 um from
the gate that it feeds, and passed. No third attempt was needed.

Groups used
-----------

=================== ========================================================= =======
Group               Cells used                                                Left
=================== ========================================================= =======
``spare_apb_7``     flop, ``aoi21_0``, ``aoi22_0``, ``buf_0``, ``inv_0``,     ``xnor2_0``
                    ``inv_1``, ``nand2_0``, ``nand2_1``, ``nor2_0``,
                    ``nor2_1``, ``oai21_0``
``spare_readout_5`` ``aoi22_0``, ``nand2_0``, ``nor2_0``, ``nor2_1``,          6 cells
                    ``oai21_0``
``spare_apb_6``     flop, ``buf_0``                                           10 cells
=================== ========================================================= =======

``views/spare_groups.csv`` marks the cells in use in its ``used`` column.

Nets
----

``scripts/eco_nets.py`` on the final DEF lists the 33 nets that touch a used
spare, with their routed wire and layers. The 18 new nets:

============================== ===== ========== ===================
Net                            Pins  Wire (um)  Layers
============================== ===== ========== ===================
``eco2_enable_next_far``       2     79.0       M2 to M7
``eco2_refused_enable_n``      4     81.4       M2 to M5
``eco2_write_refused_n``       4     3.7        M2, M3
``eco2_read_term``             2     3.3        M2, M3
``eco2_enable_next``           2     3.5        M2 to M4
13 others                      2     0.1 to 2.5 M2 to M4
============================== ===== ========== ===================

The 15 tapped nets were routed again end to end. The long ones:

============================== ========= ========= ===================
Net                            Before    After     Layers after
============================== ========= ========= ===================
``port_apb_pwdata_5_5748``     95.8      132.2     M2 to M6
``net3577`` (read term)        88.3      96.4      M2 to M7
``net440`` (``psel``)          78.6      96.3      M2 to M6
``net473`` (``pwrite``)        92.0      96.4      M2 to M6
``_10122_`` (``loaded``)       49.0      56.6      M2 to M6
============================== ========= ========= ===================

The sign-off counts 37 rerouted nets: the 36 whose pins changed and
``_31176_``, a neighbour of ``spare_apb_7`` that the router moved to clear
two M2 markers in its first pass.

.. image:: eco2_change.png
   :width: 420
   :alt: The nets and spare cells of ECO 2 over the macros

The picture (``make eco-picture``) shows the die from x = 110 to 240 um and
y = 0 to 140 um with the change's nets and cells highlighted. The register
file's control and ``spare_apb_7`` sit at the knot top right of centre. The
enable's pair of nets runs 78 um west to ``spare_apb_6``, and the rerouted
APB input nets run down from it over the line-store macros to their port
buffers on the south edge.

Timing of the new paths
-----------------------

Every path through a used spare output, timed on the sign-off's extraction
of the final layout (``make eco-paths``, sessions ``routed_*``), worst of each
end and check:

=================== ====== ================ ============== ======================================
End                 Mode   Setup SS (ps)    Hold FF (ps)   Worst hold path
=================== ====== ================ ============== ======================================
WRITE_REFUSED flop  func   +3654.8          +39.7          ``apb_pwdata[5]`` to
                                                           ``spare_apb_7_flop/D``
WRITE_REFUSED flop  shift  +3659.6          +41.8          ``spare_apb_7_flop`` to itself
Enable flop         func   +3531.7          +83.0          ``apb_pwdata[5]`` to
                                                           ``spare_apb_6_flop/D``
Enable flop         shift  +3536.5          +86.5          as func
``apb_irq``         func   +9429.1          +44.3          ``spare_apb_7_flop`` to ``apb_irq``
``apb_irq``         shift  +9429.1          +44.3          as func
``apb_prdata[5]``   func   +3004.3          +44.3          ``spare_apb_7_flop`` to
                                                           ``apb_prdata[5]``
``apb_prdata[5]``   shift  +3009.2          +44.9          as func
=================== ====== ================ ============== ======================================

Hold at SS is +73.5 ps or more, setup at FF +3900 ps or more. The highest
slew on a new net is 117.6 ps at SS, on ``eco2_refused_enable_n``
(125 ps estimated). No path needed a fix, so no other group, spare buffer or
tap was tried. The block's worst setup and hold slack are those of release
3.1 (+27.8 ps at func SS, +13.8 ps at FF), on paths that the change does not
touch.
