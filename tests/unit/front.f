models/fakeram_256x128.v
models/ICGx1_ASAP7_75t_L.sv
rtl/front_pkg.sv
rtl/sync_2ff.sv
rtl/gray_counter.sv
rtl/clock_gate.sv
rtl/sram_sp_256x128.sv
rtl/lsw.sv
rtl/line_store.sv
rtl/window.sv
rtl/filter.sv
tests/unit/front_tb.sv
