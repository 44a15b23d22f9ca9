rtl/complex_multiplier.sv
rtl/entry_unit.sv
tests/unit/tb_entry_unit.sv
