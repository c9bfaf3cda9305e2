{
  "top": "dgr",
  "files": [
    "rtl/dgr_pkg.sv",
    "rtl/dgr_icg.sv",
    "rtl/dgr_sync.sv",
    "rtl/dgr_reset_sync.sv",
    "rtl/dgr_sram_bank.sv",
    "rtl/dgr_prune.sv",
    "rtl/dgr_window.sv",
    "rtl/dgr_bank.sv",
    "rtl/dgr_lane_in.sv",
    "rtl/dgr_lane_out.sv",
    "rtl/dgr_ring.sv",
    "rtl/dgr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dgr_tb",
    "files": ["tb/dgr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=drain",
      "+test=ring",
      "+test=reset_main",
      "+test=reset_ring",
      "+test=reset_both +seed=1 +verilator+rand+reset+2",
      "+test=edges",
      "+test=review",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=shift +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dgr_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_in_gsps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
