source flow/pfb_top/setup.tcl
load_stage 3_pdn
set_top_layers

# GLOBAL PLACEMENT
# The placer puts cells into soft keep-outs, so the channels are hard ones until the logic has been legalized.
set block [ord::get_db_block]
set channel_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend channel_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# REORDER CONTROL
# The reorder's tag queue, write position, word strobe, block flag and BIST access registers feed only the
# buffers' ports and the datapath beside them, yet the placer drew them into the west column after the schedule
# and BIST that start them, so the position and strobes crossed the die where a tag bit and its push would do.
# A region in the east column beside the buffers holds them through global placement, and their logic follows.
set east_edge [[[$block findInst u_part0] getBBox] xMax]
set buffer_edge [[[$block findInst u_reorder.u_buffer0.u_macro] getBBox] xMin]
set middle [expr {[[$block getDieArea] yCenter]}]
set control_region [odb::dbRegion_create $block reorder_control]
odb::dbBox_create $control_region [expr {$east_edge + 5000}] [expr {$middle - 200000}] \
    [expr {$buffer_edge - 12000}] [expr {$middle + 200000}]
set control_group [odb::dbGroup_create $control_region reorder_control]
set control_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential]} continue
    foreach pattern {tags* tag_count* block_output* shift_position* word_write* read_next* access_bist*
                     access_valid* address_bist* capture_bist* bist_mismatch*} {
        if {[string match "u_reorder.$pattern" $name]} {
            $control_group addInst $inst
            incr control_count
            break
        }
    }
}
puts "reorder control: $control_count registers held in the east column"

global_placement -timing_driven -density 0.68

# SCAN CHAINS
source flow/scan_stitch.tcl

repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# REPAIR
# Every port that switches gets its own buffer, at the pin.
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}
odb::dbGroup_destroy $control_group
odb::dbRegion_destroy $control_region

source flow/boundary_buffers.tcl
detailed_placement

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# CHECKS
# Placement, supplies and constraints are checked here, so that a run through placement fails on them.
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints 4_place

# ROUTABILITY
# A global route of a copy tells whether the placement will route, before the tree is built on it.
set routable [check_routability -report_file $reports_dir/4_place.congestion]

estimate_parasitics -placement
save_stage 4_place
report_stage 4_place 1 [list routable $routable]
