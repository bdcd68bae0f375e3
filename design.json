{
  "top": "bev_compositor",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/cam_capture.sv",
    "rtl/cam_fifo.sv",
    "rtl/decimator.sv",
    "rtl/window.sv",
    "rtl/camera_lane.sv",
    "rtl/reciprocal.sv",
    "rtl/homography.sv",
    "rtl/sampler.sv",
    "rtl/seam_blend.sv",
    "rtl/unit_regs.sv",
    "rtl/render_unit.sv",
    "rtl/alpha_store.sv",
    "rtl/out_arbiter.sv",
    "rtl/apb_bridge.sv",
    "rtl/reg_bus.sv",
    "rtl/global_regs.sv",
    "rtl/frame_sync.sv",
    "rtl/bev_compositor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "cam_pclk0",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "cam_pclk1",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "cam_pclk2",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "cam_pclk3",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bev_compositor_tb",
    "files": [
      "tb/bev_compositor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=seams +seed=3",
      "+test=seam_stall",
      "+test=seam_corners",
      "+test=rate",
      "+test=edges",
      "+test=registers",
      "+test=resets",
      "+test=reset_random +seed=11 +verilator+rand+reset+2",
      "+test=reset_random +seed=11 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bev_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/bev_compositor.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_unit_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
