rtl/inverse_sqrt.sv
tests/unit/tb_inverse_sqrt.sv
