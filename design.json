{
  "top": "zsc",
  "files": [
    "rtl/zsc_sync.sv",
    "rtl/zsc_clock_gate.sv",
    "rtl/zsc_sram_2p_256x32.sv",
    "rtl/zsc_sram_2p_512x32.sv",
    "rtl/zsc_input.sv",
    "rtl/zsc_threshold.sv",
    "rtl/zsc_occupancy.sv",
    "rtl/zsc_run_builder.sv",
    "rtl/zsc_index_builder.sv",
    "rtl/zsc_packer_lane_fifo.sv",
    "rtl/zsc_packer.sv",
    "rtl/zsc_regs.sv",
    "rtl/zsc_config_cdc.sv",
    "rtl/zsc_trim_pipe.sv",
    "rtl/zsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 8.33,
      "target_ns": 8.33
    },
    {
      "port": "clk_ahb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zsc_tb",
    "files": [
      "tb/zsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed +seed=1",
      "+test=framing +seed=2",
      "+test=lanes_random +seed=3",
      "+test=ahb +seed=4",
      "+test=stalls +seed=5",
      "+test=budget +seed=6",
      "+test=limit +seed=7",
      "+test=pixel_reset +seed=8",
      "+test=fabric_reset +seed=9",
      "+test=occupancy +seed=10",
      "+test=workload +seed=11",
      "+test=frame_end +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/zsc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/zsc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_rate_khz",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
