models/fakeram7_256x256.v
models/ICGx1_ASAP7_75t_L.sv
rtl/clock_gate.sv
rtl/sram_sp_256x256.sv
rtl/line_store_w256.sv
tests/unit/line_store_w256_tb.sv
