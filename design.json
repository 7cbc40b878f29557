{
  "top": "mangabey_rop",
  "files": [
    "rtl/rop_pkg.sv",
    "rtl/rop_clock_gate.sv",
    "rtl/rop_sync.sv",
    "rtl/rop_reset_sync.sv",
    "rtl/rop_skid_buffer.sv",
    "rtl/rop_fifo.sv",
    "rtl/rop_sram_line.sv",
    "rtl/rop_sram_tag.sv",
    "rtl/rop_quad_in.sv",
    "rtl/rop_replicator.sv",
    "rtl/rop_addr_unit.sv",
    "rtl/rop_xbar.sv",
    "rtl/rop_combine.sv",
    "rtl/rop_tile_store.sv",
    "rtl/rop_bank.sv",
    "rtl/rop_link.sv",
    "rtl/rop_flush_ctl.sv",
    "rtl/rop_regs.sv",
    "rtl/rop_apb.sv",
    "rtl/mangabey_rop.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_mangabey_rop",
    "files": [
      "tb/rop_tb_pkg.sv",
      "tb/macros/fakeram7_128x64.sv",
      "tb/macros/fakeram_32x46.sv",
      "tb/rop_ref_model.sv",
      "tb/tb_mangabey_rop.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram7_128x64", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
