models/ICGx1_ASAP7_75t_L.sv
rtl/clock_gate.sv
rtl/front_pkg.sv
rtl/filter.sv
tests/unit/filter_release2.sv
tests/unit/filter_equiv_tb.sv
