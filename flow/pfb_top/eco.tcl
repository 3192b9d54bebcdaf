source flow/pfb_top/setup.tcl
set ::clock_tree_built 1
load_stage 6_route
set_top_layers
set block [ord::get_db_block]

# OUT_READY HOLD CELL
# Hold repair puts a delay cell between out_ready and the framer. Sized for the skid registers' hold, the
# sd3 cell leaves them 0.27 ns at fast, well over the 0.15 ns margin, and costs the output gate's enable its
# setup at 6.25 ns, which flat timing misses by 0.015 ns. The sd2 cell keeps 0.15 ns of hold at fast and
# gives the enable 0.31 ns back. It is one site narrower, so it keeps its place and a fill cell takes the site.
set port_net [[$block findBTerm out_ready] getNet]
set loads {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
if {[llength $loads] != 1} {
    error "eco: out_ready drives [llength $loads] cell inputs, 1 expected"
}
set hold_cell [[lindex $loads 0] getInst]
set old_master [[$hold_cell getMaster] getName]
if {$old_master ne "sg13g2_dlygate4sd3_1"} {
    error "eco: out_ready drives [$hold_cell getName] ($old_master), not the sd3 delay cell that this stage resizes"
}
set touched_nets [list $port_net [[$hold_cell findITerm X] getNet]]

set new_master [[ord::get_db] findMaster sg13g2_dlygate4sd2_1]
set fill_master [[ord::get_db] findMaster sg13g2_fill_1]
set old_box [$hold_cell getBBox]
set old_left [$old_box xMin]
set old_right [$old_box xMax]
$hold_cell swapMaster $new_master
set new_box [$hold_cell getBBox]
if {[$new_box xMin] == $old_left} {
    set gap_left [$new_box xMax]
} else {
    set gap_left $old_left
}
if {$old_right - $old_left - [$new_master getWidth] != [$fill_master getWidth]} {
    error "eco: the new cell and a fill cell do not fill the old cell's site"
}
set fill [odb::dbInst_create $block $fill_master eco_fill_out_ready]
$fill setOrient [$hold_cell getOrient]
$fill setLocation $gap_left [$old_box yMin]
$fill setPlacementStatus PLACED
lassign [$hold_cell getLocation] x y
global_connect
check_placement -verbose
puts [format "ECO %s on out_ready: %s to %s at (%.2f, %.2f) um, fill beside it" [$hold_cell getName] $old_master \
    [$new_master getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

# ROUTE THE TWO NETS AGAIN
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
global_route -start_incremental
foreach net $touched_nets {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $reports_dir/7_eco.drc -bottom_routing_layer Metal1 -top_routing_layer TopMetal1
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 7_eco
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# EXTRACTED TIMING
set_extraction_rc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_file 7_eco spef]
read_spef [stage_file 7_eco spef]
report_stage 7_eco
report_clock_tree 7_eco
