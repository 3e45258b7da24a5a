models/ICGx1_ASAP7_75t_L.sv
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/apb_regs.sv
tests/unit/apb_regs_tb.sv
