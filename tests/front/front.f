rtl/rop_pkg.sv
rtl/rop_clock_gate.sv
rtl/rop_sync.sv
rtl/rop_reset_sync.sv
rtl/rop_skid_buffer.sv
rtl/rop_quad_in.sv
rtl/rop_replicator.sv
rtl/rop_addr_unit.sv
rtl/rop_xbar.sv
rtl/rop_link.sv
rtl/rop_flush_ctl.sv
rtl/rop_revision.sv
rtl/rop_regs.sv
rtl/rop_apb.sv
rtl/mangabey_rop.sv
tb/cells/ICGx2_ASAP7_75t_L.sv
tb/cells/INVx1_ASAP7_75t_R.sv
tb/cells/AO22x1_ASAP7_75t_R.sv
tb/cells/TIEHIx1_ASAP7_75t_R.sv
tb/cells/TIELOx1_ASAP7_75t_R.sv
tests/front/stub_bank.sv
tests/front/tb_front.sv
