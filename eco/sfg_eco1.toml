# Saddleback-SFG sign-off of functional ECO 1 (release 1.1)

include = "signoff/sfg.common.toml"
name = "sfg-eco1"
design = "build/eco1/src/design.json"

# Build products of the level, as eco/eco1.mk names them
[vars]
results = "build/eco1/flow/results/asap7/sfg/base"
handoff = "build/eco1/handoff"

[files]
synth = "build/eco1/synth/sfg.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# The release's routed database, from which the ECO stage starts
[frozen]
start = "build/flow/route.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the change adds the gates of the tie detect and the LSB gate beside each colour's LSB flop, and everything else of the release stays in place"

# Bounds from the patch: 31 gates for each colour, and the repair's few buffers
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 60 row outputs and 3 bit-10 nets that gain a load, the 93 new nets, and
# room for the neighbours that the router moves
[[goal]]
figure = "nets_rerouted"
max = 200

# Hand-off views of release 1.1
[[rebuilt]]
committed = "views/eco1/sfg.lef"
built = "$handoff/sfg.lef"

[[rebuilt]]
committed = "views/eco1/sfg_*.lib"
built = "$handoff/sfg_*.lib"

[[rebuilt]]
committed = "views/eco1/sfg_*.sdc"
built = "$handoff/sfg_*.sdc"

[[rebuilt]]
committed = "views/eco1/skew_schedule.csv"
built = "$handoff/skew_schedule.csv"
