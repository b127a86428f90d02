{
  "top": "svu_top",
  "files": [
    "rtl/svu_pkg.sv",
    "rtl/svu_clock_gate.sv",
    "rtl/svu_sync.sv",
    "rtl/svu_reset_sync.sv",
    "rtl/svu_sram_64x256.sv",
    "rtl/svu_sram_256x32.sv",
    "rtl/svu_l2_stage.sv",
    "rtl/svu_int_lane.sv",
    "rtl/svu_permute.sv",
    "rtl/svu_csr.sv",
    "rtl/svu_vrf_bank.sv",
    "rtl/svu_prf.sv",
    "rtl/svu_dispatch.sv",
    "rtl/svu_opq.sv",
    "rtl/svu_scoreboard.sv",
    "rtl/svu_issue.sv",
    "rtl/svu_collector.sv",
    "rtl/svu_mac_port.sv",
    "rtl/svu_mac_wbq.sv",
    "rtl/svu_chain.sv",
    "rtl/svu_load.sv",
    "rtl/svu_store.sv",
    "rtl/svu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    }
  ],
  "bench": {
    "top": "svu_tb",
    "files": [
      "model/svu_model.sv",
      "tb/svu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=conflicts",
      "+test=dependent",
      "+test=macwb",
      "+test=backpressure",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=csr",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=progress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/svu_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/svu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}