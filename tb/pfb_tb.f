+incdir+rtl
-y rtl
+libext+.v+.sv
tb/models/sram_fault_pkg.sv
tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.v
tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v
tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v
tb/models/sg13g2_slgcp_1.v
tb/reset_watch.sv
tb/ring_reset_skew.sv
tb/pfb_tb.sv
