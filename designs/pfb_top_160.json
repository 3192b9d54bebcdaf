{
  "top": "pfb_top",
  "files": [
    "rtl/cell_clock_gate.v",
    "rtl/cell_sync.v",
    "rtl/reset_sync.v",
    "rtl/sram_2p_256x16.v",
    "rtl/ring_link.v",
    "rtl/part_clock.v",
    "rtl/part_history.v",
    "rtl/part_filter.v",
    "rtl/part_fft_twiddle.v",
    "rtl/part_fft_line.v",
    "rtl/part_fft_butterfly.v",
    "rtl/part_fft_rotator.v",
    "rtl/part_fft.v",
    "rtl/part_bist.v",
    "rtl/part_ring.v",
    "rtl/pfb_part.v",
    "rtl/sram_1p_64x64.v",
    "rtl/sram_2p_256x32.v",
    "rtl/top_reset.v",
    "rtl/top_input.v",
    "rtl/top_schedule.v",
    "rtl/top_coef.v",
    "rtl/top_requant.v",
    "rtl/top_reorder.v",
    "rtl/top_framer.v",
    "rtl/top_bist.v",
    "rtl/top_ring.v",
    "rtl/pfb_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
  "spec": "doc/interface.rst",
  "model": "model/pfb_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "pfb_part"
  ],
  "platform": "ihp-sg13g2",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "pfb_tb",
    "files": [
      "tb/models/sram_fault_pkg.sv",
      "tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
      "tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
      "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
      "tb/pfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=backpressure",
      "+test=pattern",
      "+test=ring",
      "+test=bist +sram_fault=u_coef*u_store.:17,u_reorder*u_buffer1.:30:1:254:255,u_part0.*u_history.u_bank0.:15:0,u_part1.*u_history.u_bank3.:2:1:254:255,u_part2.*u_history.u_bank1.:5,u_part3.*u_history.u_bank2.:9:0 +bist_fail=2140d",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=saturate",
      "+test=input_saturation",
      "+test=scan_mode"
    ]
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pfb_top_func160.sdc"
    ]
  }
}
