Placement of the full design
============================

Runs 0 and 17 in ``runs.csv``.

The first placement of the whole design (commit efe66ee, ``make place``)
put 45,500 cells on the outline sized from the synthesized area (core
278.4 x 214.4 um, 52.1% at the floorplan with scan-flop area) and stitched
the 16 chains. Setup at the slow corner, with scan flops, clock gates, 5%
OCV and 30 ps of uncertainty, but ideal clocks::

    place: setup at the slow corner
    wns max -36.09
    tns max -619.60
    [INFO GPL-1019] Final overflow: 0.0987

The same step in a clean clone at commit 51d12b3, with the RTL frozen, gave
-39.0 ps and -277.4 ps. Every violating path is in the first stage of the
filter, from a window tap register to a half product::

    u_window.ls0_taps[2][1]$_DFF_P_/QN (SDFHx1)      99.3 ps, fanout 13
    ... 17 full adders (FAx1) and majority gates ...
    u_filter.low_product[0][11][16]$_DFF_P_/D      921.0 ps arrival
                                                   882.0 ps required
                                                   -39.0 ps slack

Synthesis maps the 6 x 12 partial product with a chain of full adder cells
because its estimate found the stage met by a few picoseconds, and the tap
register drives 13 loads. The placement estimate adds the wire. The miss is
within the 5% of the period (47 ps) that the placed design may have, and the
repair after the clock tree and at global route closes it: every global-route run
in the table meets setup, and the sign-off of run 16 gives
+37.3 ps at SS.

================== ========== ===========
Figure             Run 0      Run 17
================== ========== ===========
Setup WNS, SS      -36.1 ps   -39.0 ps
Setup TNS, SS      -619.6 ps  -277.4 ps
Placement overflow 0.099      0.099
================== ========== ===========

Hold was not judged at placement, where the clocks are ideal.
