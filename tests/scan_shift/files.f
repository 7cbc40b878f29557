tests/reset_x/macros_x.sv
tests/scan_shift/tb_scan_shift.sv
