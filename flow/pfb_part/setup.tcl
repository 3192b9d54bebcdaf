# DESIGN
set design pfb_part
set build_dir $::env(BUILD_DIR)
set reports_dir $build_dir/reports
set sdc_file constraints/pfb_part_func.sdc
set macros {RM_IHPSG13_2P_256x16_c2_bm_bist}
set blocks {}

foreach script {platform database floorplan reports} {
    source flow/lib/$script.tcl
}

set_thread_count $::env(THREADS)
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# The flow times the functional mode with the scan controls free, so that the shift paths get hold repair at
# the same time. Sign-off holds both controls constant in each mode. They change only between test phases, at
# least one shift period (50 ns) ahead of the next capturing edge, so that is their bound here.
proc flow_constraints {} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set_max_delay 50.0 -from [get_ports {scan_en scan_mode}]
    set_false_path -hold -from [get_ports {scan_en scan_mode}]
}

# ROUTING LAYERS
# Signals stay on Metal2 to Metal5, and the grid owns TopMetal1.
proc set_partition_layers {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}
