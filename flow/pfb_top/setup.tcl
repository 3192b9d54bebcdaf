# DESIGN
set design pfb_top
set build_dir $::env(BUILD_DIR)
set reports_dir $build_dir/reports
# One layout serves both grades, so it is closed at the 160 MHz grade's period.
set sdc_file constraints/pfb_top_func160.sdc
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set blocks [dict create pfb_part $::env(PART_VIEWS)]
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

foreach script {platform database floorplan reports} {
    source flow/lib/$script.tcl
}

set_thread_count $::env(THREADS)

# The flow times the functional mode with the scan controls free, so that the shift paths get hold repair at
# the same time. Sign-off holds both controls constant in each mode. They change only between test phases, at
# least one shift period (50 ns) ahead of the next capturing edge, so that is their bound here.
proc flow_constraints {} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set_max_delay 50.0 -from [get_ports {scan_en scan_mode}]
    set_false_path -hold -from [get_ports {scan_en scan_mode}]

    # Detailed routing takes up to 0.05 ns of the hold that the estimates promised on the short paths into the
    # SRAMs, so the flow asks those paths for that much more than the others.
    set sram_clocks [get_pins -quiet {u_reorder.u_buffer*.u_macro/A_CLK u_reorder.u_buffer*.u_macro/B_CLK
        u_coef.u_store.u_macro/A_CLK}]
    if {[llength $sram_clocks] != 5} {
        error "flow constraints: [llength $sram_clocks] of the 5 SRAM clock pins found"
    }
    set_clock_uncertainty -hold 0.10 $sram_clocks
}

# ROUTING LAYERS
# The top routes signals up to TopMetal1 and keeps TopMetal2 for its grid.
proc set_top_layers {} {
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
}
