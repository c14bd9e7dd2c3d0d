{
  "top": "smem",
  "files": [
    "rtl/smem_clock_gate.sv",
    "rtl/smem_sync.sv",
    "rtl/smem_reset_sync.sv",
    "rtl/smem_sram.sv",
    "rtl/smem_arbiter.sv",
    "rtl/smem_swizzle.sv",
    "rtl/smem_bank_slice.sv",
    "rtl/smem_return_port.sv",
    "rtl/smem_store_port.sv",
    "rtl/smem_read_path.sv",
    "rtl/smem_conflict_counters.sv",
    "rtl/smem_ring_slave.sv",
    "rtl/smem.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "smem_tb",
    "files": ["tb/ICGx1_ASAP7_75t_R.sv", "tb/fakeregfile_128x64.sv", "tb/smem_model.sv", "tb/smem_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=copy_workload",
      "+test=copy_cases",
      "+test=reads",
      "+test=stores",
      "+test=mixed_zero",
      "+test=mixed_max",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=arbitration"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/smem_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
