{
  "top": "aeq",
  "files": [
    "rtl/common/aeq_pkg.sv",
    "rtl/common/aeq_sync.sv",
    "rtl/common/aeq_reset_sync.sv",
    "rtl/common/aeq_icg.sv",
    "rtl/common/aeq_sram_256x64.sv",
    "rtl/tile/aeq_fir.sv",
    "rtl/tile/aeq_ring_decision.sv",
    "rtl/tile/aeq_cfg_shadow.sv",
    "rtl/tile/aeq_grad_store.sv",
    "rtl/tile/aeq_grad_engine.sv",
    "rtl/tile/aeq_tile.sv",
    "rtl/top/aeq_pipe.sv",
    "rtl/top/aeq_window.sv",
    "rtl/top/aeq_multiply.sv",
    "rtl/top/aeq_tap_update.sv",
    "rtl/top/aeq_core_cfg.sv",
    "rtl/top/aeq_regs.sv",
    "rtl/top/aeq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aeq_tb",
    "files": [
      "tb/aeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=format64",
      "+test=gaps",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=taps",
      "+test=saturation",
      "+test=rings",
      "+test=step",
      "+test=reinit",
      "+test=apply_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/aeq_model.py",
  "macros": [
    "fakeram_256x64",
    "aeq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aeq/config.mk",
    "sdc": [
      "constraints/aeq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Filtros digitais para recepção coerente em 112 Gb/s, section 3.4.3",
      "Algorithms for coherent receivers in optical access networks"
    ]
  }
}