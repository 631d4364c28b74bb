{
  "top": "lebrija_mcr",
  "files": [
    "rtl/lebrija_mcr_pkg.sv",
    "rtl/copy_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/config_regs.sv",
    "rtl/dest_slice.sv",
    "rtl/egress.sv",
    "rtl/header_ram.sv",
    "rtl/header_store.sv",
    "rtl/ingress.sv",
    "rtl/lebrija_mcr.sv",
    "rtl/reset_sync.sv",
    "rtl/status_counters.sv",
    "rtl/xlat_cache_ram.sv",
    "rtl/xlat_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "xlat_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lebrija_mcr_tb",
    "files": [
      "tb/lebrija_mcr_ref.sv",
      "tb/lebrija_mcr_agents.sv",
      "tb/lebrija_mcr_bench.sv",
      "tb/lebrija_mcr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=misses +seed=1",
      "+test=invalidate +seed=2",
      "+test=backpressure +seed=3",
      "+test=axi +seed=4",
      "+test=tables +seed=5",
      "+test=resets +seed=6",
      "+test=random +seed=7",
      "+test=random +seed=8",
      "+test=queues +seed=9",
      "+test=caches +seed=10",
      "+test=protocol +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/lebrija_mcr_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_copy_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
