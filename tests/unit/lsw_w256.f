models/fakeram7_256x256.v
models/ICGx1_ASAP7_75t_L.sv
rtl/sync_2ff.sv
rtl/gray_counter.sv
rtl/clock_gate.sv
rtl/sram_sp_256x256.sv
rtl/line_store_w256.sv
rtl/lsw_w256.sv
tests/unit/lsw_w256_tb.sv
