{
  "top": "aeq_tile",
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
    "rtl/tile/aeq_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "aeq_tb",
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
      "rtl/top/aeq.sv",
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_x0"
  },
  "spec": "doc/specification.rst",
  "model": "model/aeq_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aeq_tile/config.mk",
    "sdc": [
      "constraints/aeq_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Filtros digitais para recepção coerente em 112 Gb/s, section 3.4.3",
      "Algorithms for coherent receivers in optical access networks"
    ]
  }
}