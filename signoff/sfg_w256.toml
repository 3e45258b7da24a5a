# Saddleback-SFG sign-off, derivative sfg_w256 with 256 x 256 line-store macros

include = ["signoff/sfg_w256.limits.toml", "signoff/sfg.shared.toml"]
design = "design_w256.json"

# Build products, as the Makefile names them for LEVEL=sfg_w256
[vars]
results = "build/w256/flow/results/asap7/sfg_w256/base"
handoff = "build/w256/handoff"

[files]
synth = "build/w256/synth/sfg_w256.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Line-store macros: the installed model ORs new data into old
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

# Modes: the shared mode files, with the derivative's macros derated
[[mode]]
name = "func"
sdc = ["constraints/w256/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/w256/shift.sdc"]

# Hand-off views: each committed view equals the one that make handoff builds from the final layout
[[rebuilt]]
committed = "views_w256/sfg_w256.lef"
built = "$handoff/sfg_w256.lef"

[[rebuilt]]
committed = "views_w256/sfg_w256_*.lib"
built = "$handoff/sfg_w256_*.lib"

[[rebuilt]]
committed = "views_w256/sfg_w256_*.sdc"
built = "$handoff/sfg_w256_*.sdc"

[[rebuilt]]
committed = "views_w256/skew_schedule.csv"
built = "$handoff/skew_schedule.csv"

[[rebuilt]]
committed = "views_w256/spare_groups.csv"
built = "$handoff/spare_groups.csv"

# Release 3.0's goals at 1200 MHz, which the derivative keeps: logic power on
# the workload run and cell area
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 27.7

[[goal]]
figure = "cell_area_um2"
max = 7700

# Extra benches of sfg, run on the derivative
[[extra_bench]]
top = "sfg_extra_tb"
files = ["tests/extra/sfg_extra_tb.sv"]
inc = ["tests/extra"]
defines = ["SFG_W256"]
timescale = "1ns/1ps"
plusargs = ["+test=loop", "+test=gain", "+test=banks +seed=1", "+test=streams +seed=1", "+test=rate",
            "+test=stall +seed=1"]

[[extra_bench]]
top = "sfg_survivors_tb"
files = ["tests/extra/survivors_tb.sv"]
inc = ["tests/extra"]
defines = ["SFG_W256"]
timescale = "1ns/1ps"
plusargs = ["+test=registers", "+test=cuts", "+test=integrator", "+test=apb_reset_commit",
            "+test=reset_loop"]
