-f tests/unit/front.f
tests/unit/front_ncoef7_tb.sv
