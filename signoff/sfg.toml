# Saddleback-SFG sign-off

include = "signoff/sfg.common.toml"
design = "design.json"

# Build products, as the Makefile names them (SYNTH_NETLIST, FLOW_RESULTS)
[vars]
results = "build/flow/results/asap7/sfg/base"
handoff = "build/handoff"

[files]
synth = "build/synth/sfg.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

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
