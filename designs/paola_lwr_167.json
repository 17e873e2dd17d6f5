{
  "top": "paola_lwr",
  "files": [
    "rtl/render_part/render_pkg.sv",
    "rtl/common/paola_clock_gate.sv",
    "rtl/common/paola_reset_sync.sv",
    "rtl/common/paola_sync2.sv",
    "rtl/render_part/render_bank.sv",
    "rtl/render_part/render_bank_ram.sv",
    "rtl/render_part/render_drain.sv",
    "rtl/render_part/render_intensity.sv",
    "rtl/render_part/render_kernel.sv",
    "rtl/render_part/render_part.sv",
    "rtl/render_part/render_steering.sv",
    "rtl/render_part/render_tables.sv",
    "rtl/top/buffer_ram.sv",
    "rtl/top/drain_sum.sv",
    "rtl/top/paola_lwr.sv",
    "rtl/top/playback.sv",
    "rtl/top/playback_engine.sv",
    "rtl/top/register_file.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/shot_queue.sv",
    "rtl/top/tile_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.0,
      "target_ns": 6.0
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
      "tb/paola_model_pkg.sv",
      "tb/paola_model_check_pkg.sv",
      "tb/paola_tb.sv"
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
  "model": "tb/paola_model_pkg.sv",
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
