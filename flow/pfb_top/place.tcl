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
