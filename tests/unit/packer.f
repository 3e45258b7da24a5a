rtl/packer.sv
tests/unit/packer_harness.sv
tests/unit/packer_tb.sv
