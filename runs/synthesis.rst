Synthesis and the choice of NCOEF
=================================

The full design was synthesized at the slow corner (SS, LVT first, SLVT
allowed) with the project's synthesis script, first at ``NCOEF`` = 13 and then
at the smallest value, 7, to bracket the cell count.

============ ======== =========== =============== ===========================
``NCOEF``    Cells    Registers   Area (um2)      Synthesis slack estimate
============ ======== =========== =============== ===========================
13           41,855   10,422      29,580.7        met, 4 ps to spare
7            31,861    7,848      27,945.4        met, 5 ps to spare
============ ======== =========== =============== ===========================

The area includes the 20 macros (23,595 um2). The count rises with
``NCOEF``, so 13, the largest value, gives the count nearest the planned
50,000, and ``NCOEF`` stays at 13. The count at 13 is from ``make synth`` on
commit 8bda903; the count at 7 is from ``make synth NCOEF=7
SYNTH_DIR=build/synth_ncoef7`` on commit 02d331d, whose RTL differs from the
first only in the readout and packer fixes that followed.

Later changes of the RTL moved the count at 13 to 41,265 (``make synth`` on
the RTL of commit 17b4ea4). Placement, the clock trees and repair bring the
block to about 47,000 cells (see the run table).

The worst path of both runs is the first filter stage, from a tap register
of the window to a half product of the filter's multipliers. The placed and
routed runs start from this netlist.
