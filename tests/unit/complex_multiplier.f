rtl/complex_multiplier.sv
tests/unit/tb_complex_multiplier.sv
