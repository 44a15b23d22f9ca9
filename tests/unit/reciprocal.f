rtl/reciprocal.sv
tests/unit/tb_reciprocal.sv
