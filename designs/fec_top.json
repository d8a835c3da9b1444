{
  "top": "fec_top",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/common/*.sv",
    "rtl/engine/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fec_top_tb",
    "files": [
      "tb/fec_tb_pkg.sv",
      "tb/fec_tb_apb_master.sv",
      "tb/fec_tb_stream_source.sv",
      "tb/fec_tb_stream_sink.sv",
      "tb/fec_tb_power_model.sv",
      "tb/fec_top_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=mixed,emit_stalls",
      "+test=stalls",
      "+test=reset_core +seed=3",
      "+test=reset_apb +seed=4",
      "+test=reset_both +seed=5",
      "+test=power +seed=6",
      "+test=mbist",
      "+test=mbist_fault,mbist_repeat +sram_fault=4,0,9,40,0",
      "+test=dispatch,emit_gaps",
      "+test=hazards",
      "+test=random +seed=11 +passes=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/compile.py",
  "macros": [
    "fec_engine",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/fec_top.sdc"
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
