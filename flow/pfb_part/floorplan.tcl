source flow/pfb_part/setup.tcl

# NETLIST
read_views_lef $macros $blocks
read_corners $macros $blocks
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

# OUTLINE
# The height holds two bank rows and the channel between them. The width is derived from synthesis as
# W = (cell area + 230,082) / (0.52 x 460), with the cell area counted after the scan swap: 347,349 um2 from
# the synthesis at FFT_WIDTH = 14 gives 2,414.0 um, so 2,415 um.
set die_width 2415.0
set die_height 460.0
set row_height 3.78
set site_width 0.48
# Rows start on multiples of their height from the die's origin. The core starts one row above the south
# edge, because the rail of a row at the edge would reach past the die, and the abstract then blocks the
# approach to every south pin.
set core_left [expr {3 * $site_width}]
set core_bottom $row_height
set core_rows [expr {int($die_height / $row_height) - 2}]
set core_sites [expr {int(($die_width - 2 * $core_left) / $site_width)}]
set core_right [expr {$core_left + $core_sites * $site_width}]
set core_top [expr {$core_bottom + $core_rows * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
make_platform_tracks
set_partition_layers

# HISTORY BANKS
# The four banks form a 2x2 block at the west end. The south row is mirrored, so the pin edge of every bank
# faces the channel between the rows, where the read capture registers and the filter sit.
set bank_master RM_IHPSG13_2P_256x16_c2_bm_bist
set block [ord::get_db_block]
set banks [instances_of $bank_master]
if {[llength $banks] != 4} {
    error "expected 4 instances of $bank_master, found [llength $banks]"
}

set master [[ord::get_db] findMaster $bank_master]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]
set bank_gap 4.8                        ;# between the two banks of a row, so that their edges never abut
set pin_halo 10.08                      ;# keep-out on the pin edge, for pin access and tie cells
set side_halo 9.6                       ;# keep-out east of the block

set west_x $core_left
set east_x [snap [expr {$west_x + $bank_width + $bank_gap + $site_width}] $site_width]
set south_y $core_bottom
set north_y [snap [expr {$core_top - $bank_height}] 0.42]
set block_right [expr {$east_x + $bank_width}]

foreach bank $banks x [list $west_x $east_x $west_x $east_x] y [list $south_y $south_y $north_y $north_y] \
        orient {MX MX R0 R0} {
    place_macro -macro_name $bank -location [list $x $y] -orientation $orient -exact
    [$block findInst $bank] setPlacementStatus FIRM
}

# Hard keep-outs over each bank row with its halos, so that no cell is stranded beside a bank.
set channel_bottom [expr {$south_y + $bank_height + $pin_halo}]
set channel_top [expr {$north_y - $pin_halo}]
foreach {lower upper} [list $core_bottom $channel_bottom $channel_top $core_top] {
    keepout $core_left $lower [expr {$block_right + $side_halo}] $upper
}
cut_rows
puts [format "channel %.2f um between bank rows, %.2f um free of halos" \
    [expr {$north_y - $south_y - $bank_height}] [expr {$channel_top - $channel_bottom}]]

# PINS
# Samples, reads, coefficients and BIST commands enter on the west edge within the channel's span, and the
# BIST result leaves there too. The FFT output leaves on the east edge. The clock and both resets sit at the
# middle of the south edge. The ring and scan chain 2 run straight up through the stack, so ring_si and
# scan_in[2] on the south edge line up with ring_so and scan_out[2] on the north edge, and the other scan
# pins are on the north edge.
set west_pins [port_bits {
    ctl_run smp_valid smp_index* smp_data* rd_valid rd_first rd_base* coef_data*
    bist_en bist_write bist_read bist_invert bist_addr* bist_fail*
}]
set west_pitch [snap [expr {($channel_top - $channel_bottom) / [llength $west_pins]}] 0.42]
set west_start [snap [expr {($channel_bottom + $channel_top - ([llength $west_pins] - 1) * $west_pitch) / 2}] 0.42]
place_edge_pins $west_pins west $west_start $west_pitch

set east_pins [port_bits {fft_valid fft_first fft_data*}]
set east_pitch 2.52
set east_start [snap [expr {($die_height - ([llength $east_pins] - 1) * $east_pitch) / 2}] 0.42]
place_edge_pins $east_pins east $east_start $east_pitch

set link_pitch 4.8
set clock_x [snap [expr {$die_width / 2}] $site_width]
set link_start [expr {$clock_x - 6 * $link_pitch}]
place_edge_pins [port_bits {ring_si scan_in[2] ring_shift ring_update ring_clk ring_rst_n clk rst_n}] \
    south $link_start $link_pitch
place_edge_pins [port_bits {ring_so scan_out[2] scan_in[0] scan_in[1] scan_out[0] scan_out[1] scan_en scan_mode}] \
    north $link_start $link_pitch

check_pins_placed

# SCAN FLOPS
# Swapped before placement, so that placed timing sees the scan multiplexers.
source flow/scan_swap.tcl

save_stage 2_floorplan
report_stage 2_floorplan 0
