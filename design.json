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
    "rtl/rop_revision.sv",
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
      "tb/rop_ref_model.sv",
      "tb/rop_tb_pkg.sv",
      "tb/rop_bank_model.sv",
      "tb/tb_mangabey_rop.sv"
    ],
    "inc": [],
    "data": ["tests/cases/model_alloc_after_drain.txt", "tests/cases/model_dr1_stale_merge.txt", "tests/cases/model_dr2_overdraw.txt", "tests/cases/model_flush_order.txt"],
    "timescale": "1ns/1ps",
    "seconds": 7,
    "plusargs": [
      "+test=workload",
      "+test=layers",
      "+test=overdraw",
      "+test=conflict",
      "+test=starve",
      "+test=flush",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=random +seed=3",
      "+test=merge",
      "+test=model_cases +cases=alloc_after_drain,dr1_stale_merge,dr2_overdraw,flush_order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram7_128x64", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
