tests/reset_x/macros_x.sv
tests/reset_x/tb_reset_x.sv
