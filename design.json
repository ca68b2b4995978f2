{
  "top": "wdb",
  "files": [
    "rtl/wdb_sync.sv",
    "rtl/wdb_clock_gate.sv",
    "rtl/wdb_sram_clocks.sv",
    "rtl/wdb_clock_mux.sv",
    "rtl/wdb_sram_128x64.sv",
    "rtl/wdb_sram_32x46.sv",
    "rtl/wdb_ecc_encode.sv",
    "rtl/wdb_ecc_decode.sv",
    "rtl/wdb_clocks.sv",
    "rtl/wdb_reg_port.sv",
    "rtl/wdb_ingress.sv",
    "rtl/wdb_tag_match.sv",
    "rtl/wdb_entries.sv",
    "rtl/wdb_line_store.sv",
    "rtl/wdb_drain.sv",
    "rtl/wdb_dfi_tx.sv",
    "rtl/wdb_dfi_rx.sv",
    "rtl/wdb_forward.sv",
    "rtl/wdb_sched_link.sv",
    "rtl/wdb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ck",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "wdb_tb",
    "files": [
      "tb/wdb_model_pkg.sv",
      "tb/wdb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=merge +seed=1",
      "+test=ecc +seed=2",
      "+test=forward +seed=3",
      "+test=stall +seed=4",
      "+test=regs +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_cfg +seed=7",
      "+test=reset_both +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=order +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/wdb_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/wdb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_gbytes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
