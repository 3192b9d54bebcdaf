source flow/pfb_top/setup.tcl
set ::clock_tree_built 1
load_stage 5_cts
set_top_layers
set block [ord::get_db_block]

# GLOBAL ROUTE
# Metal2 carries the cells' pin access and crowds first, so it keeps half its tracks in hand. The partitions
# block every layer, so the coefficient and sample buses run north and south in the west column alone, and
# beside the channel mouth at mid-height they need more of the upright tracks than a block of logic would.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
global_route -congestion_report_file $reports_dir/6_route.congestion -verbose

estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.15
buffer_bare_inputs sg13g2_buf_4 {clk ring_clk}
detailed_placement
global_route -start_incremental
global_route -end_incremental

repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $reports_dir/6_route.drc -bottom_routing_layer Metal1 -top_routing_layer TopMetal1

# FILL
# Plain fill cells only, since the kit's decap cells break rule M1.b beside routed Metal1.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 6_route

# EXTRACTED TIMING
set_extraction_rc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_file 6_route spef]
read_spef [stage_file 6_route spef]
report_stage 6_route
report_clock_tree 6_route
