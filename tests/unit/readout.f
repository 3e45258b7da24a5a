models/ICGx1_ASAP7_75t_L.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/sync_pulse.sv
rtl/gray_counter.sv
models/fakeregfile_128x64.v
rtl/sram_2c_128x64.sv
rtl/readout_fetch.sv
rtl/readout_mirror.sv
rtl/readout.sv
tests/unit/readout_tb.sv
