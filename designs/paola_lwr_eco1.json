{
  "top": "paola_lwr",
  "files": [
    "build/eco1/src/rtl/render_part/render_pkg.sv",
    "build/eco1/src/rtl/common/paola_clock_gate.sv",
    "build/eco1/src/rtl/common/paola_reset_sync.sv",
    "build/eco1/src/rtl/common/paola_sync2.sv",
    "build/eco1/src/rtl/render_part/render_bank.sv",
    "build/eco1/src/rtl/render_part/render_bank_ram.sv",
    "build/eco1/src/rtl/render_part/render_drain.sv",
    "build/eco1/src/rtl/render_part/render_intensity.sv",
    "build/eco1/src/rtl/render_part/render_kernel.sv",
    "build/eco1/src/rtl/render_part/render_part.sv",
    "build/eco1/src/rtl/render_part/render_steering.sv",
    "build/eco1/src/rtl/render_part/render_tables.sv",
    "build/eco1/src/rtl/top/buffer_ram.sv",
    "build/eco1/src/rtl/top/drain_sum.sv",
    "build/eco1/src/rtl/top/paola_lwr.sv",
    "build/eco1/src/rtl/top/playback.sv",
    "build/eco1/src/rtl/top/playback_engine.sv",
    "build/eco1/src/rtl/top/register_file.sv",
    "build/eco1/src/rtl/top/ring_node.sv",
    "build/eco1/src/rtl/top/shot_queue.sv",
    "build/eco1/src/rtl/top/tile_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "paola_tb",
    "files": [
      "build/eco1/src/tb/paola_model_pkg.sv",
      "build/eco1/src/tb/paola_model_check_pkg.sv",
      "build/eco1/src/tb/paola_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=model",
      "+test=workload",
      "+test=arith",
      "+test=feed",
      "+test=trigger",
      "+test=ring",
      "+test=reset",
      "+test=clip"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/tb/paola_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "render_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/paola_lwr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_shot",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
