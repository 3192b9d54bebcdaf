{
  "top": "pfb_top",
  "files": [
    "build/input_saturation/src/rtl/cell_clock_gate.v",
    "build/input_saturation/src/rtl/cell_sync.v",
    "build/input_saturation/src/rtl/reset_sync.v",
    "build/input_saturation/src/rtl/sram_2p_256x16.v",
    "build/input_saturation/src/rtl/ring_link.v",
    "build/input_saturation/src/rtl/part_clock.v",
    "build/input_saturation/src/rtl/part_history.v",
    "build/input_saturation/src/rtl/part_filter.v",
    "build/input_saturation/src/rtl/part_fft_twiddle.v",
    "build/input_saturation/src/rtl/part_fft_line.v",
    "build/input_saturation/src/rtl/part_fft_butterfly.v",
    "build/input_saturation/src/rtl/part_fft_rotator.v",
    "build/input_saturation/src/rtl/part_fft.v",
    "build/input_saturation/src/rtl/part_bist.v",
    "build/input_saturation/src/rtl/part_ring.v",
    "build/input_saturation/src/rtl/pfb_part.v",
    "build/input_saturation/src/rtl/sram_1p_64x64.v",
    "build/input_saturation/src/rtl/sram_2p_256x32.v",
    "build/input_saturation/src/rtl/top_reset.v",
    "build/input_saturation/src/rtl/top_input.v",
    "build/input_saturation/src/rtl/top_schedule.v",
    "build/input_saturation/src/rtl/top_coef.v",
    "build/input_saturation/src/rtl/top_requant.v",
    "build/input_saturation/src/rtl/top_reorder.v",
    "build/input_saturation/src/rtl/top_framer.v",
    "build/input_saturation/src/rtl/top_bist.v",
    "build/input_saturation/src/rtl/top_ring.v",
    "build/input_saturation/src/rtl/pfb_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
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
  "model": "build/input_saturation/src/model/pfb_model.py",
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
      "build/input_saturation/src/tb/models/sram_fault_pkg.sv",
      "build/input_saturation/src/tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
      "build/input_saturation/src/tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
      "build/input_saturation/src/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
      "build/input_saturation/src/tb/pfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/input_saturation/src/tests/cases"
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
      "+test=input_saturation_reset"
    ],
    "defines": {
      "CASES_DIR": "\"build/input_saturation/src/tests/cases\""
    }
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pfb_top_func.sdc"
    ]
  }
}
