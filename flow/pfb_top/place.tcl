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
# The BIST background registers were drawn into the north margin halfway, where the scan enable tree then
# joined them to a channel across a partition. A region in the east column beside the buffers holds them all
# through global placement, and their logic follows.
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
                     access_valid* address_bist* capture_bist* bist_mismatch* address_background*
                     access_background*} {
        if {[string match "u_reorder.$pattern" $name]} {
            $control_group addInst $inst
            incr control_count
            break
        }
    }
}
puts "reorder control: $control_count registers held in the east column"

# TIE CELLS
# Every constant pin gets its own tie cell before placement. Synthesis leaves one tie-high cell on about 1,600
# pins, and timing-driven placement would buffer that net into a tree across the die, whose branches from the
# channels to the north and south margins can only run over the partitions.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

global_placement -timing_driven -density 0.68

# RESET DISTRIBUTION AND READ CAPTURE
# Only the synchronizers see the reset pin, so each distribution register of the core reset can sit by the logic
# that it clears: a partition's beside that partition's reset pin, the others at the mean of their units'
# registers. Each register that captures an SRAM's read data goes to that data pin. The partitions' reset pins
# lie in the channels, which stay hard keep-outs until the logic is legal, so those four registers and their tie
# cells are put on a channel row and held FIRM until the channels open.
proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
    error "placement: [$inst getName] has no signal output"
}

# A buffer or inverter that the timing-driven placer has put on a net is looked through.
proc repeater_input {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return ""
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        return ""
    }
    return [lindex $inputs 0]
}

proc load_points {driver} {
    set points {}
    foreach iterm [[$driver getNet] getITerms] {
        if {$iterm eq $driver} continue
        set inst [$iterm getInst]
        if {[repeater_input $inst] ne ""} {
            lappend points {*}[load_points [output_iterm $inst]]
        } else {
            lappend points [pin_point $iterm]
        }
    }
    return $points
}

proc load_centre {inst} {
    set points [load_points [output_iterm $inst]]
    set x 0
    set y 0
    foreach point $points {
        lassign $point pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}] $count]
}

proc place_on_row {inst x y} {
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    if {$best eq ""} {
        error "placement: no row under [$inst getName] at ($x, $y)"
    }
    set row [lindex $best 1]
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$origin + (($x - $origin) / $site) * $site}] [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
}

# Each tie cell of a moved register goes along, beside it, so that no constant crosses the die.
proc tie_cells {inst} {
    set ties {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [llength [$net getITerms]] != 2} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [string match {sg13g2_tie*} [[$cell getMaster] getName]]} {
                lappend ties $cell
            }
        }
    }
    return $ties
}

proc place_with_ties {inst x y status} {
    place_on_row $inst $x $y
    $inst setPlacementStatus $status
    set placed [list $inst]
    lassign [$inst getLocation] next_x row_y
    foreach tie [tie_cells $inst] {
        set next_x [expr {$next_x + [[[lindex $placed end] getMaster] getWidth]}]
        place_on_row $tie $next_x $row_y
        $tie setPlacementStatus $status
        lappend placed $tie
    }
    return $placed
}

set held_registers 0
set held_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match {u_reset.*} $name] || ![[$inst getMaster] isSequential]} continue
    if {[regexp {^u_reset\.part_rst_n\\?\[(\d)\\?\]} $name -> part]} {
        set pin [[$block findInst u_part$part] findITerm rst_n]
        lassign [pin_point $pin] x y
        lappend held_cells {*}[place_with_ties $inst $x [expr {$y - [ord::microns_to_dbu 6.0]}] FIRM]
        incr held_registers
        set loads 1
    } elseif {[regexp {^u_reset\.(core|output|framer)_rst_n} $name]} {
        lassign [load_centre $inst] x y loads
        place_with_ties $inst $x $y PLACED
    } else {
        continue
    }
    puts [format "reset distribution: %s at (%.1f, %.1f) um, by %d loads" $name \
        [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]] $loads]
}
if {$held_registers != 4} {
    error "placement: $held_registers of the 4 partition reset registers found"
}

# The synchronizer reaches each distribution register through a buffer of its own beside it. One tree for all
# seven would be estimated straight over the partitions and buffered along that line, where each net by itself
# finds its own way through a column, channel or margin.
# The repeaters that timing-driven placement put on that tree are taken out first.
proc repeater_tree {net} {
    set repeaters {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[repeater_input $inst] ne ""} {
            lassign [repeater_tree [[output_iterm $inst] getNet]] more_repeaters more_loads
            lappend repeaters $inst {*}$more_repeaters
            lappend loads {*}$more_loads
        } else {
            lappend loads $iterm
        }
    }
    return [list $repeaters $loads]
}

set sync_inst [$block findInst {u_reset.u_core_sync.stage2$_DFF_PN0_}]
set sync_net [[output_iterm $sync_inst] getNet]
lassign [repeater_tree $sync_net] repeaters sync_loads
foreach iterm $sync_loads {
    $iterm disconnect
    $iterm connect $sync_net
}
foreach inst $repeaters {
    set net [[output_iterm $inst] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
lassign [$sync_inst getLocation] sync_x sync_y
set fanout_buffers 0
foreach iterm $sync_loads {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$iterm getName /]] \
        -location [list [ord::dbu_to_microns $sync_x] [ord::dbu_to_microns $sync_y]] \
        -buffer_name reset_fanout -net_name reset_fanout_net
    incr fanout_buffers
}
puts "reset distribution: $fanout_buffers loads of the synchronizer buffered apart, [llength $repeaters] repeaters taken out"
if {$fanout_buffers != 7} {
    error "placement: the synchronizer drives $fanout_buffers loads, 7 distribution registers expected"
}

set capture_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^u_(reorder\.read_data|coef\.capture)\\?\[} $name]} continue
    if {![[$inst getMaster] isSequential]} continue
    # Repeaters that the timing-driven placer put on the data pin go along.
    set chain [list $inst]
    set net [[$inst findITerm D] getNet]
    while {1} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set source $iterm
            }
        }
        if {$source eq "" || [llength $chain] > 6} {
            error "placement: $name does not capture an SRAM output"
        }
        set driver [$source getInst]
        if {[[$driver getMaster] isBlock]} break
        set input [repeater_input $driver]
        if {$input eq ""} {
            error "placement: $name captures [$driver getName], not an SRAM output"
        }
        lappend chain $driver
        set net [$input getNet]
    }
    lassign [pin_point $source] x y
    foreach cell $chain {
        place_with_ties $cell $x $y PLACED
    }
    incr capture_count
}
puts "read capture: $capture_count registers at their SRAM data pins"
if {$capture_count == 0} {
    error "placement: no read capture register found"
}

# SCAN CHAINS
source flow/scan_stitch.tcl

# REPAIR
# Every port that switches gets its own buffer, at the pin.
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}
foreach inst $held_cells {
    $inst setPlacementStatus PLACED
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
