rtl/rop_pkg.sv
rtl/rop_clock_gate.sv
tb/cells/ICGx2_ASAP7_75t_L.sv
tb/macros/fakeram7_128x64.sv
tb/macros/fakeram_32x46.sv
rtl/rop_sram_line.sv
rtl/rop_sram_tag.sv
rtl/rop_fifo.sv
rtl/rop_combine.sv
rtl/rop_tile_store.sv
rtl/rop_bank.sv
tests/bank/tb_bank.sv
