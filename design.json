{
  "top": "brambling",
  "files": [
    "rtl/brambling_pkg.sv",
    "rtl/beam_fifo.sv",
    "rtl/beam_rx.sv",
    "rtl/brambling.sv",
    "rtl/brambling_core.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/edge_path.sv",
    "rtl/fb_ctrl.sv",
    "rtl/gain.sv",
    "rtl/gain_duty.sv",
    "rtl/gain_fetch.sv",
    "rtl/lanes.sv",
    "rtl/lanes_accumulate.sv",
    "rtl/lanes_fetch.sv",
    "rtl/lanes_issue.sv",
    "rtl/lanes_queue.sv",
    "rtl/pixel_path.sv",
    "rtl/playback.sv",
    "rtl/playback_state.sv",
    "rtl/regs.sv",
    "rtl/reset_ctrl.sv",
    "rtl/reset_sync.sv",
    "rtl/scheduler.sv",
    "rtl/scheduler_search.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "beam_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "spi_sclk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "brambling_tb",
    "files": [
      "rtl/brambling_pkg.sv",
      "model/brambling_model.sv",
      "tb/brambling_tb_pkg.sv",
      "tb/brambling_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/basic.hex",
      "tests/cases/basic_half.hex",
      "tests/cases/conflicts.hex",
      "tests/cases/realistic.hex",
      "tests/cases/virus.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=realistic",
      "+test=spi",
      "+test=resets",
      "+test=duty",
      "+test=conflicts",
      "+test=sync",
      "+test=switch_sweep",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/brambling_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/brambling_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
