source flow/pfb_top/setup.tcl

# NETLIST
read_views_lef $macros $blocks
read_corners $macros $blocks
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

# OUTLINE
# The partitions are stacked south to north with channels of at most 40 um between them and margins of 40 um
# to the south (ring pins and the top's ring segment) and the north (scan pins). The west column of 220 um and
# the east column of 290 um hold the top's own logic and SRAMs, so the width follows the partition's.
set west_column 220.0
set east_column 290.0
set south_margin 40.0
set channel 40.0
set part_master [[ord::get_db] findMaster pfb_part]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]
set die_width [expr {ceil($west_column + $part_width + $east_column)}]
set die_height [expr {2 * $south_margin + 4 * $part_height + 3 * $channel}]
set row_height 3.78
set site_width 0.48
set core_left [expr {3 * $site_width}]
# The core starts one row above the south edge and ends at least one row below the north edge, since a rail
# or strap on the die edge would reach past the die.
set core_bottom $row_height
set core_rows [expr {int($die_height / $row_height) - 2}]
set core_sites [expr {int(($die_width - 2 * $core_left) / $site_width)}]
set core_right [expr {$core_left + $core_sites * $site_width}]
set core_top [expr {$core_bottom + $core_rows * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
make_platform_tracks
set_top_layers
set block [ord::get_db_block]

# PARTITIONS
# Stacked south to north in lane order, all unmirrored, so that every copy sees the same pins and one budget
# set serves all four. Each origin sits on the Metal3 and Metal4 track grids, which keeps the partition's
# pins on the top's tracks.
set part_x [snap $west_column $site_width]
set part_bottoms {}
set y [snap $south_margin 0.42]
foreach index {0 1 2 3} {
    lappend part_bottoms $y
    place_macro -macro_name u_part$index -location [list $part_x $y] -orientation R0 -exact
    [$block findInst u_part$index] setPlacementStatus FIRM
    set y [snap [expr {$y + $part_height + $channel}] 0.42]
}
set part_right [expr {$part_x + $part_width}]

# The plain channels carry wires and the clock tree's buffers but no logic.
foreach lower [lrange $part_bottoms 0 end-1] upper [lrange $part_bottoms 1 end] {
    set blockage [keepout $part_x [expr {$lower + $part_height}] $part_right $upper]
    $blockage setSoft
}

# COEFFICIENT STORE
# At mid-height in the west column, turned a quarter (R90) so that its pin edge faces the partitions. The
# capture, rotation and the port registers for each partition sit between its pins and the partitions.
set store [instances_of RM_IHPSG13_1P_64x64_c2_bm_bist]
set store_master [[ord::get_db] findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
set store_long [ord::dbu_to_microns [$store_master getWidth]]
set store_short [ord::dbu_to_microns [$store_master getHeight]]
set store_x [snap 24.0 $site_width]
set store_y [snap [expr {($die_height - $store_long) / 2}] 0.42]
place_macro -macro_name [lindex $store 0] -location [list $store_x $store_y] -orientation R90 -exact
[$block findInst [lindex $store 0]] setPlacementStatus FIRM
set macro_halo 10.0
keepout [expr {$store_x - $macro_halo}] [expr {$store_y - $macro_halo}] \
    [expr {$store_x + $store_short + $macro_halo}] [expr {$store_y + $store_long + $macro_halo}]

# REORDER BUFFERS
# Around mid-height at the east edge, turned R270 so that their pins face the partitions, lanes 0-1 to the
# south and lanes 2-3 to the north. The gap between them at mid-height lets the framer reach the out_* pins.
set buffers [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set buffer_master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set buffer_long [ord::dbu_to_microns [$buffer_master getWidth]]
set buffer_short [ord::dbu_to_microns [$buffer_master getHeight]]
set output_gap 80.0
set buffer_x [snap [expr {$core_right - 12.0 - $buffer_short}] $site_width]
set buffer_ys [list [snap [expr {$die_height / 2 - $output_gap / 2 - $buffer_long}] 0.42] \
    [snap [expr {$die_height / 2 + $output_gap / 2}] 0.42]]
foreach buffer $buffers y $buffer_ys {
    place_macro -macro_name $buffer -location [list $buffer_x $y] -orientation R270 -exact
    [$block findInst $buffer] setPlacementStatus FIRM
    keepout [expr {$buffer_x - $macro_halo}] [expr {$y - $macro_halo}] $core_right [expr {$y + $buffer_long + $macro_halo}]
}

# ROWS
# The grid's TopMetal1 straps stop 3.28 um short of a partition's outline, so a rail nearer to it gets no via
# and is fed only from the columns, 2.4 mm away. Rows therefore end 3.3 um clear of every macro above and below.
set row_clearance 3.3
cut_rows -halo_width_y $row_clearance

# PINS
# Each lane's samples enter beside its own partition, with in_valid, clk and rst_n at mid-height on the west
# edge. The correlator link leaves at mid-height on the east edge, between the reorder buffers. The ring is
# on the south edge and scan on the north.
set in_pitch 8.4
foreach lane {0 1 2 3} y $part_bottoms {
    set bits {}
    for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
        lappend bits "in_data\[$bit\]"
    }
    set start [snap [expr {$y + ($part_height - 15 * $in_pitch) / 2}] 0.42]
    place_edge_pins $bits west $start $in_pitch
}
set middle [snap [expr {$die_height / 2}] 0.42]
place_edge_pins {in_valid clk rst_n} west [expr {$middle - 8.4}] 8.4

set out_pins [port_bits {out_valid out_ready out_first out_channel* out_data*}]
set out_pitch 0.84
place_edge_pins $out_pins east [snap [expr {$middle - ([llength $out_pins] - 1) * $out_pitch / 2}] 0.42] $out_pitch

set ring_pins [port_bits {ring_clk ring_rst_n ring_si ring_shift ring_update ring_so}]
place_edge_pins $ring_pins south [snap [expr {$part_x - 60.0}] $site_width] 4.8
set scan_pins [port_bits {scan_en scan_mode scan_in* scan_out*}]
place_edge_pins $scan_pins north [snap [expr {$part_x - 120.0}] $site_width] 4.8

check_pins_placed

# SCAN FLOPS
# Swapped before placement, so that placed timing sees the scan multiplexers.
source flow/scan_swap.tcl

save_stage 2_floorplan
report_stage 2_floorplan 0
