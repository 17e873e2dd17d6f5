{
  "top": "render_part",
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
    "rtl/render_part/render_tables.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.0,
      "target_ns": 6.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "paola_tb",
    "files": [
      "rtl/top/buffer_ram.sv",
      "rtl/top/drain_sum.sv",
      "rtl/top/paola_lwr.sv",
      "rtl/top/playback.sv",
      "rtl/top/playback_engine.sv",
      "rtl/top/register_file.sv",
      "rtl/top/ring_node.sv",
      "rtl/top/shot_queue.sv",
      "rtl/top/tile_writer.sv",
      "tb/paola_model_pkg.sv",
      "tb/paola_model_check_pkg.sv",
      "tb/paola_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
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
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/render_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
