models/ICGx1_ASAP7_75t_L.sv
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/sync_pulse.sv
rtl/clock_gate.sv
rtl/timing_gen.sv
tests/unit/timing_gen_tb.sv
