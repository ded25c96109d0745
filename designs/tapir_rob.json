{
  "top": "tapir_rob",
  "files": [
    "rtl/tapir_pkg.sv",
    "rtl/tapir_clock_gate.sv",
    "rtl/tapir_reset_sync.sv",
    "rtl/tapir_sram_data.sv",
    "rtl/tapir_sram_check.sv",
    "rtl/tapir_sram_addr.sv",
    "rtl/tapir_bank_match.sv",
    "rtl/tapir_bank_age.sv",
    "rtl/tapir_bank_wpath.sv",
    "rtl/tapir_bank_rpath.sv",
    "rtl/tapir_bank_xlat.sv",
    "rtl/tapir_bank_sched.sv",
    "rtl/tapir_bank.sv",
    "rtl/tapir_ingress.sv",
    "rtl/tapir_xlat_arb.sv",
    "rtl/tapir_commit.sv",
    "rtl/tapir_bresp.sv",
    "rtl/tapir_csr.sv",
    "rtl/tapir_rob.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "clk_csr", "period_ns": 2.352, "target_ns": 2.352}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_csr_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tapir_rob_tb",
    "files": ["tb/tapir_ref_pkg.sv", "tb/tapir_rob_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_bank",
      "+test=latency",
      "+test=burst",
      "+test=ordering",
      "+test=faults",
      "+test=ecc",
      "+test=core_reset",
      "+test=csr_reset",
      "+test=registers",
      "+test=backpressure"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tapir_ref_pkg.sv",
  "macros": ["fakeram7_64x256", "fakeram7_64x21", "fakeregfile_32x46", "tapir_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/tapir_rob/config.mk", "sdc": ["constraints/tapir_rob_func.sdc"]},
  "goal": {"figure": "bench_lines_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
