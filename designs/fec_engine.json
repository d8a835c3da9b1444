{
  "top": "fec_engine",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/common/*.sv",
    "rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fec_top_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/fec_tb_pkg.sv",
      "tb/fec_tb_apb_master.sv",
      "tb/fec_tb_stream_source.sv",
      "tb/fec_tb_stream_sink.sv",
      "tb/fec_tb_power_model.sv",
      "tb/fec_top_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=stalls",
      "+test=reset_core +seed=3",
      "+test=reset_apb +seed=4",
      "+test=reset_both +seed=5",
      "+test=power +seed=6",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=4,0,9,40,0",
      "+test=dispatch",
      "+test=hazards",
      "+test=random +seed=11 +passes=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/compile.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/fec_engine.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_ops_per_unit_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
