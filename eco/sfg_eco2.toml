# Saddleback-SFG sign-off, release 3.2: ECO 2 in the metal layers of release 3.1

include = "signoff/sfg.common.toml"
design = "design.json"

# Build products, as the Makefile names them (RELEASE_SYNTH_NETLIST, FLOW_RESULTS
# for the base, METAL_ECO_RESULTS for the release)
[vars]
base = "build/flow/results/asap7/sfg/base"
results = "build/flow/results/asap7/sfg/eco2"
handoff = "build/handoff"

[files]
synth = "build/synth_release/sfg.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Release 3.2 changes only wires and vias of release 3.1's final layout,
# which make rebuilds as the base
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]

# Hand-off views: each committed view equals the one that make handoff builds from the final layout
[[rebuilt]]
committed = "views/sfg.lef"
built = "$handoff/sfg.lef"

[[rebuilt]]
committed = "views/sfg_*.lib"
built = "$handoff/sfg_*.lib"

[[rebuilt]]
committed = "views/sfg_*.sdc"
built = "$handoff/sfg_*.sdc"

[[rebuilt]]
committed = "views/skew_schedule.csv"
built = "$handoff/skew_schedule.csv"

[[rebuilt]]
committed = "views/spare_groups.csv"
built = "$handoff/spare_groups.csv"

# Release 3.0 goals at 1200 MHz: logic power on the workload run at the
# grade's period (release 2.0's 24.5 mW at the same energy per core cycle)
# and cell area (release 2.0's 7,350 um2 and about 5% for the grade)
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 27.7

[[goal]]
figure = "cell_area_um2"
max = 7700

# A metal-only change: no cell added, removed, resized or moved. The patch
# (eco/eco2.tcl) changes the pins of 36 nets, and the detailed router may
# move a few neighbours to clear its own markers (one in release 3.2).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

# Extra benches beside the locked bench: cases for the registers behind the
# clock gates of release 2.0 (loop settings, coefficient banks, output skid,
# fetch and input streams), the filter's bubbles at the grade's period,
# which the locked bench judges by a fixed rate, and the input writer stopped
# by a full packer at every phase of its slot. They count for coverage and
# mutants, not at a release.
[[extra_bench]]
top = "sfg_extra_tb"
files = ["tests/extra/sfg_extra_tb.sv"]
inc = ["tests/extra"]
timescale = "1ns/1ps"
plusargs = ["+test=loop", "+test=gain", "+test=banks +seed=1", "+test=streams +seed=1", "+test=rate",
            "+test=stall +seed=1"]

# Cases for mutants that other draws left: the cut count past 15, the PI
# integrator's sum, the shadow registers across an APB reset, INC_MIN's
# refusal of 0 against every one-bit value, an APB reset that withdraws a
# commit in the core cycles in which the writer reaches the frame boundary, and
# actuator samples that cross the end of a core reset as a commit turns the loop on
[[extra_bench]]
top = "sfg_survivors_tb"
files = ["tests/extra/survivors_tb.sv"]
inc = ["tests/extra"]
timescale = "1ns/1ps"
plusargs = ["+test=registers", "+test=cuts", "+test=integrator", "+test=apb_reset_commit",
            "+test=reset_loop"]
