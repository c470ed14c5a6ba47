{
  "top": "monal_dfe",
  "files": [
    "rtl/dfe_sync.v",
    "rtl/dfe_reset_sync.v",
    "rtl/dfe_clock_gate.v",
    "rtl/dfe_clock_mux.v",
    "rtl/dfe_occ.v",
    "rtl/dfe_sram_64x28.v",
    "rtl/dfe_comb.v",
    "rtl/dfe_canceller.v",
    "rtl/dfe_lms.v",
    "rtl/dfe_halfband1.v",
    "rtl/dfe_halfband2.v",
    "rtl/dfe_mod_path.v",
    "rtl/dfe_async_fifo.v",
    "rtl/dfe_channel_engine.v",
    "rtl/dfe_channel_filter.v",
    "rtl/dfe_ahb_regs.v",
    "rtl/dfe_dsp_config.v",
    "rtl/dfe_mod_config.v",
    "rtl/monal_dfe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mod",
      "period_ns": 0.88888,
      "target_ns": 0.88888
    },
    {
      "port": "clk_dsp",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_mod_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dsp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "monal_dfe_tb",
    "files": [
      "tb/monal_dfe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=coef",
      "+test=image +coupling=j",
      "+test=image +coupling=c",
      "+test=resets",
      "+test=coef_reset",
      "+test=back_to_back +seed=1",
      "+test=back_to_back +seed=2",
      "+test=backlog",
      "+test=scan_capture",
      "+test=iq_swap",
      "+test=bus_error"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/monal_model.py",
  "macros": [
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/monal_dfe/config.tcl",
    "sdc": [
      "constraints/common.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dsp_cycles_per_output",
    "claimed": 13.98
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}