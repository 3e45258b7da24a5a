# Saddleback-SFG derivative with 256-bit line stores, from the specification
# speed grade of release 3.0, clk_core at 1,200 MHz

kind = "block"
kit = "asap7"

# planned size, a ceiling at twice the estimate of 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2.5

# signals on M1 to M7, power alone on M8 and M9
[routing]
top_layer = "M7"

# static IR drop counts these powers for the SRAM macros (the 256x256 macro
# at the same power per bit as the 256x128 macro)
[power.macro_mw]
fakeram7_256x256 = 8.0
fakeregfile_128x64 = 1.5

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.83333
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_mir"
modes = ["func"]
period_ns = 1.66667
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk_act"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.008, 1.0]

# scan shift at 100 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# frame-buffer streams, 45% of the core period
[[timing.port]]
name = "fbi_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "fbo_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "fbr_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# mirror output, 35% of the mirror period
[[timing.port]]
name = "mir_*"
modes = ["func"]
output_ns = [0.0, 0.583]

# actuator samples
[[timing.port]]
name = "act_*"
modes = ["func"]
input_ns = [0.0, 16.0]

# register interface
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# one pixel per core cycle through the filter, at most one bubble in four lines
[[goal]]
figure = "bench_filter_mpix_per_s"
min = 1199.9

# the outline of release 3.2 (277.344 x 214.380 um), so the derivative
# takes the same slot of the chip
[[goal]]
figure = "die_area_um2"
max = 59460
