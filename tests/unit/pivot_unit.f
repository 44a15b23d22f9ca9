rtl/reciprocal.sv
rtl/inverse_sqrt.sv
rtl/pivot_unit.sv
tests/unit/tb_pivot_unit.sv
