source flow/pfb_part/setup.tcl
set ::clock_tree_built 1
load_stage 5_cts
set_partition_layers
set block [ord::get_db_block]

# BOUNDARY DIODES
# The abstract carries no antenna figures, so the top's wires on an input count against the gates in here.
# Every input gets a diode beside its pin.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode getHeight])}]
    set inst [odb::dbInst_create $block $diode boundary_diode_[regsub -all {[][]} [$bterm getName] _]]
    [$inst findITerm A] connect [$bterm getNet]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
global_connect
detailed_placement

# GLOBAL ROUTE
# Metal2 carries the cells' pin access and crowds first, so it keeps most of its tracks in hand.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $reports_dir/6_route.congestion -verbose

estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -start_incremental
global_route -end_incremental

repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $reports_dir/6_route.drc -bottom_routing_layer Metal1 -top_routing_layer Metal5

# FILL
# Plain fill cells only, since the kit's decap cells break rule M1.b beside routed Metal1.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 6_route
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# EXTRACTED TIMING
set_extraction_rc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_file 6_route spef]
read_spef [stage_file 6_route spef]
report_stage 6_route
report_clock_tree 6_route
