# Saddleback-SFG sign-off settings of the level sfg

include = ["signoff/sfg.limits.toml", "signoff/sfg.shared.toml"]

# Line-store macros: the installed model ORs new data into old
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
