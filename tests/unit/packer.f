models/ICGx1_ASAP7_75t_L.sv
rtl/clock_gate.sv
rtl/packer.sv
tests/unit/packer_harness.sv
tests/unit/packer_tb.sv
