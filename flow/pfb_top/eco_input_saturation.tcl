source flow/pfb_top/setup.tcl

# ECO: INPUT SATURATION
# Release 1.2 adds the per-input saturation bits to the routed 1.1 top. The patch (scripts/eco_patch.py) holds
# the cells of the patched synthesis that the 1.1 netlist lacks: the twelve new registers and the gates of their
# inputs and of the four segment registers whose update value changes, joined to 1.1 nets of the same
# function. Every 1.1 cell stays where it is. The new cells are placed in the free sites nearest their logic,
# their clocks join a leaf of the tree that clocks their neighbours, and the new flops are spliced into the
# scan chain of their clock.
set start_db $::env(START_DB)
set start_chains $::env(START_CHAINS)
set patch_file $::env(PATCH_TCL)
set eco $::env(ECO_NAME)
set ::clock_tree_built 1
read_views_lef $macros $blocks
read_corners $macros $blocks
read_db $start_db
read_constraints
set_top_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# STARTING PLACEMENT
set released {}
set released_masters {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    dict set released_masters [$inst getName] [[$inst getMaster] getName]
}
puts "ECO start: [dict size $released] instances from $start_db"

# PATCH
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set added {}
set new_flops {}
set flop_clock {}
set clock_sinks {}
set touched {}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
        error "ECO patch: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
        error "ECO patch: no instance $name"
    }
    return $inst
}

proc join_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "ECO patch: [$inst getName] has no pin $pin"
    }
    if {[string match point:* $net_name]} {
        set point [string range $net_name 6 end]
        if {![dict exists $::points $point]} {
            error "ECO patch: no point $point"
        }
        lappend ::deferred [list [$inst getName] $pin $point]
        return
    }
    set net [find_net $net_name]
    $iterm connect $net
    dict set ::touched $net_name 1
}

proc new_inst {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} {
        error "ECO patch: no cell $master_name"
    }
    if {[$::block findInst $name] ne "NULL" && [$::block findInst $name] ne ""} {
        error "ECO patch: instance $name exists already"
    }
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::added $name
    return $inst
}

# A point is a signal of the patch that 1.1 nets already carry, each proved equal. A pin on a point joins the
# one that passes nearest to its cell once the cell has a place.
proc patch_point {name nets} {
    foreach net $nets {
        find_net $net
    }
    dict set ::points $name $nets
}

proc patch_net {name} {
    if {[$::block findNet $name] ne "NULL" && [$::block findNet $name] ne ""} {
        error "ECO patch: net $name exists already"
    }
    odb::dbNet_create $::block $name
}

proc patch_register {name master pins} {
    if {![dict exists $::scan_twin $master]} {
        error "ECO patch: $master has no scan twin"
    }
    set inst [new_inst $name [dict get $::scan_twin $master]]
    foreach {pin net} $pins {
        if {[string match clock:* $net]} {
            dict set ::flop_clock $name [string range $net 6 end]
        } else {
            join_pin $inst $pin $net
        }
    }
    lappend ::new_flops $name
}

proc patch_gate {name master pins} {
    set inst [new_inst $name $master]
    foreach {pin net} $pins {
        join_pin $inst $pin $net
    }
}

proc patch_rewire {name pin net} {
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL" && $old ne ""} {
        dict set ::touched [$old getName] 1
    }
    $iterm disconnect
    join_pin [find_inst $name] $pin $net
}

proc patch_remove {name} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "SIGNAL"} {
            dict set ::touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
    lappend ::removed $name
}

proc patch_remove_net {name} {
    set net [find_net $name]
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "ECO patch: net $name still has pins"
    }
    dict unset ::touched $name
    odb::dbNet_destroy $net
}

# Sinks of each clock of the patched synthesis, which the patch lists for the clock hookup.
proc patch_clock_sinks {clock names} {
    dict set ::clock_sinks [string range $clock 6 end] $names
}

set removed {}
set points {}
set deferred {}
source $patch_file
puts "ECO patch: [llength $added] cells added ([llength $new_flops] flops), [llength $removed] removed"

# PLACEMENT TARGETS
# Each new cell starts at the mean of the cells it joins: the driver of each net it reads and the loads of each
# net it drives, the new cells in turn until they settle. Broadcast nets such as resets say nothing of where the
# logic lies and are left out. A target inside a partition or an SRAM moves to the nearest point outside it.
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# The pins of a point's nets, and the one nearest a place.
proc point_pins {point} {
    if {![dict exists $::point_pins $point]} {
        set pins {}
        foreach name [dict get $::points $point] {
            set net [$::block findNet $name]
            foreach iterm [$net getITerms] {
                lappend pins [list {*}[pin_xy $iterm] $name]
            }
        }
        dict set ::point_pins $point $pins
    }
    return [dict get $::point_pins $point]
}

# Nets that already drive eight sinks, the cells' fanout limit, are taken only where no other is at hand.
proc nearest_pin {point x y} {
    set best {}
    foreach pin [point_pins $point] {
        lassign $pin px py net
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {[sink_count [$::block findNet $net]] >= 8} {
            set distance [expr {$distance + 100000000}]
        }
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $px $py $net]
        }
    }
    return [lrange $best 1 end]
}

proc net_points {net inst} {
    global added target
    set points {}
    set iterms [$net getITerms]
    if {[llength $iterms] > 16} {
        return {}
    }
    set drives 0
    foreach iterm $iterms {
        if {[$iterm getInst] eq $inst && [$iterm isOutputSignal]} {
            set drives 1
        }
    }
    foreach iterm $iterms {
        set other [$iterm getInst]
        if {$other eq $inst || [$iterm isOutputSignal] == $drives} continue
        set name [$other getName]
        if {[lsearch -exact $added $name] >= 0} {
            if {[dict exists $target $name]} {
                lappend points [dict get $target $name]
            }
        } else {
            lappend points [pin_xy $iterm]
        }
    }
    return $points
}

set blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc outside_blocks {x y} {
    set margin [expr {3 * $::dbu}]
    foreach box $::blockages {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
            [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]]
        set best [lindex [lsort -integer -index 0 [lmap move $moves {
            list [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}] {*}$move
        }]] 0]
        return [outside_blocks [lindex $best 1] [lindex $best 2]]
    }
    return [list $x $y]
}

# A new register whose name has 1.1 siblings (other bits of the same register) goes beside them. One without
# goes beside the driver of its data input, since its output has a whole cycle for any wire.
proc register_base {name} {
    regsub {\\\[[0-9]+\\\]\$.*$} $name {} base
    return $base
}
# The per-input bits have no siblings of their own. They go beside the summary bit, whose clock leaves and
# status readers they share, rather than out in the channels, where only clock trunks run.
set beside {u_requant.input_saturation {u_requant.saturation$_DFFE_PN0P_}}
set anchors {}
foreach name $new_flops {
    set base [register_base $name]
    if {[dict exists $beside $base]} {
        set box [[find_inst [dict get $beside $base]] getBBox]
        dict set anchors $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        puts "ECO anchor: $name beside [dict get $beside $base]"
        continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        set other [$inst getName]
        if {[lsearch -exact $added $other] >= 0 || ![string match [string cat $base {\\\[*}] $other]} continue
        if {[register_base $other] ne $base} continue
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count} {
        dict set anchors $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        puts "ECO anchor: $name beside $count bits of $base"
    }
}

set point_pins {}
set target $anchors
for {set round 0} {$round < 8} {incr round} {
    foreach name $added {
        if {[dict exists $anchors $name]} continue
        if {[lsearch -exact $new_flops $name] >= 0} {
            set driver ""
            set net [[[$block findInst $name] findITerm D] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [[$iterm getInst] getName]
                }
            }
            if {$driver ne "" && [dict exists $target $driver]} {
                dict set target $name [dict get $target $driver]
            }
            continue
        }
        set inst [$block findInst $name]
        set places {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} continue
            lappend places {*}[net_points $net $inst]
        }
        foreach entry $deferred {
            lassign $entry user pin point
            if {$user ne $name} continue
            if {[dict exists $target $name]} {
                lassign [dict get $target $name] x y
                lappend places [lrange [nearest_pin $point $x $y] 0 1]
            } elseif {[llength [point_pins $point]] <= 16} {
                foreach pin_place [point_pins $point] {
                    lappend places [lrange $pin_place 0 1]
                }
            }
        }
        if {![llength $places]} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach place $places {
            set sum_x [expr {$sum_x + [lindex $place 0]}]
            set sum_y [expr {$sum_y + [lindex $place 1]}]
        }
        dict set target $name [outside_blocks [expr {round($sum_x / [llength $places])}] \
            [expr {round($sum_y / [llength $places])}]]
    }
}
foreach name $added {
    if {![dict exists $target $name]} {
        error "ECO placement: $name joins no placed cell"
    }
    lassign [dict get $target $name] x y
    puts "ECO target: $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
}

foreach entry $deferred {
    lassign $entry user pin point
    lassign [dict get $target $user] x y
    lassign [nearest_pin $point $x $y] px py net
    [[$block findInst $user] findITerm $pin] connect [$block findNet $net]
    dict set touched $net 1
}
puts "ECO patch: [llength $deferred] pins joined to 1.1 nets at [dict size $points] points"

# CLOCKS
# A new flop joins the nearest leaf net, within 40 um, of the flops that the patched synthesis clocks from the
# same net, among leaves that still drive fewer than eight sinks. Where no such leaf is near, the flops get a new
# leaf buffer, a copy of the nearest leaf's, on that leaf's parent net.

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "ECO clocks: [$net getName] has no driver"
}

set reach [expr {40 * $dbu}]
set new_leaves {}
foreach name $new_flops {
    set clock [dict get $flop_clock $name]
    if {![dict exists $clock_sinks $clock]} {
        error "ECO clocks: the patch lists no sinks of $clock"
    }
    lassign [dict get $target $name] x y
    set best ""
    set best_distance 0
    set nearest ""
    set nearest_distance 0
    foreach sink [dict get $clock_sinks $clock] {
        set inst [$block findInst $sink]
        if {$inst eq "NULL" || $inst eq ""} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || $net eq ""} continue
        lassign [pin_xy [$inst findITerm CLK]] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
        if {[sink_count $net] >= 8} continue
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best ne "" && $best_distance <= $reach} {
        [[$block findInst $name] findITerm CLK] connect $best
        dict set touched [$best getName] 1
        puts "ECO clock: $name on [$best getName] ([sink_count $best] sinks), [expr {$best_distance / double($dbu)}] um from its target"
        continue
    }
    if {$nearest eq ""} {
        error "ECO clocks: no leaf of $clock"
    }
    dict lappend new_leaves [$nearest getName] $name
}

set leaf_count 0
dict for {leaf flops} $new_leaves {
    set driver [leaf_driver [$block findNet $leaf]]
    set parent [[$driver findITerm A] getNet]
    if {[sink_count $parent] >= 8} {
        error "ECO clocks: the parent [$parent getName] of $leaf has no room for another leaf"
    }
    if {[llength $flops] > 8} {
        error "ECO clocks: more than eight new flops near $leaf"
    }
    set buffer_name eco_${eco}_clkbuf_$leaf_count
    set buffer [new_inst $buffer_name [[$driver getMaster] getName]]
    set net [odb::dbNet_create $block eco_${eco}_clknet_$leaf_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    dict set touched [$parent getName] 1
    dict set touched [$net getName] 1
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        [[$block findInst $flop] findITerm CLK] connect $net
        lassign [dict get $target $flop] x y
        incr sum_x $x
        incr sum_y $y
    }
    dict set target $buffer_name [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
    puts "ECO clock: new leaf $buffer_name ([[$driver getMaster] getName]) on [$parent getName], beside $leaf, for [llength $flops] flops: $flops"
    incr leaf_count
}

# SCAN
# Each new flop goes into the chain of its clock ahead of the nearest top flop of that chain: it takes that flop's
# scan input and drives it from its own output. Synchronizer stages are never split.
set chains {}
set chain_clock {}
set chain_head {}
set in [open $start_chains]
while {[gets $in line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (.*)$} $line -> chain clock rest]} {
        set current $chain
        dict set chain_clock $chain $clock
        dict set chain_head $chain $rest
        dict set chains $chain {}
    } else {
        dict lappend chains $current $line
    }
}
close $in

foreach name $new_flops {
    set clock [dict get $flop_clock $name]
    lassign [dict get $target $name] x y
    set best ""
    foreach chain [dict keys $chains] {
        if {[dict get $chain_clock $chain] ne $clock} continue
        set members [dict get $chains $chain]
        set index 0
        foreach member $members {
            if {![string match u_part* $member] && ![string match *stage* $member] && [lsearch -exact $new_flops $member] < 0} {
                set inst [$block findInst $member]
                lassign [pin_xy [$inst findITerm SCD]] sx sy
                set distance [expr {abs($sx - $x) + abs($sy - $y)}]
                if {$best eq "" || $distance < [lindex $best 2]} {
                    set best [list $chain $index $distance $member]
                }
            }
            incr index
        }
    }
    if {$best eq ""} {
        error "ECO scan: no chain on $clock"
    }
    lassign $best chain index distance member
    set next [$block findInst $member]
    set flop [$block findInst $name]
    set scan_input [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$flop findITerm SCD] connect $scan_input
    [$next findITerm SCD] connect [[$flop findITerm Q] getNet]
    [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
    foreach net [list $scan_input [[$flop findITerm Q] getNet] [[$next findITerm SCE] getNet]] {
        dict set touched [$net getName] 1
    }
    dict set chains $chain [linsert [dict get $chains $chain] $index $name]
    puts "ECO scan: $name into chain $chain ahead of $member"
}

set out [open $build_dir/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chain_head $chain] input output
    puts $out "chain $chain [dict get $chain_clock $chain] $input $output [llength [dict get $chains $chain]]"
    foreach member [dict get $chains $chain] {
        puts $out $member
    }
}
close $out

# LEGAL PLACEMENT
# Fill cells are taken out, every 1.1 cell is locked, and the detailed placer puts the new cells into the free
# sites nearest their targets. Fill is laid again after routing, and where no new cell sits it comes back as it
# was, since the fill cells are named by their row and site.
foreach name $added {
    lassign [dict get $target $name] x y
    set inst [$block findInst $name]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
set fill_removed 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "ECO placement: $fill_removed fill cells taken out"

# REPAIR
# The new nets are buffered and the new cells sized where their wires need it. Every 1.1 cell, and every 1.1 net
# that the patch does not touch, is held as it is.
set added_names [dict create {*}[concat {*}[lmap name $added {list $name 1}]]]
foreach inst [$block getInsts] {
    if {![dict exists $added_names [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![string match eco_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
set repair_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name] && ![dict exists $added_names $name] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lappend added $name
        dict set target $name [$inst getLocation]
        incr repair_cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne ""} {
                dict set touched [$net getName] 1
            }
        }
    }
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
puts "ECO repair: $repair_cells cells added"

foreach inst [$block getInsts] {
    if {[lsearch -exact $added [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
        $inst setPlacementStatus [lindex [dict get $released $name] 3]
    }
}
check_placement -verbose
foreach name $added {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lassign [dict get $target $name] tx ty
    puts "ECO placed: $name [[$inst getMaster] getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um, [expr {(abs($x - $tx) + abs($y - $ty)) / double($dbu)}] um from its target"
}

# ROUTING
# Nets whose pins changed lose their wires and are routed again; the rest keep theirs.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO routing: [dict size $touched] nets to route"
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
global_route -congestion_report_file $reports_dir/8_eco.congestion -verbose
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
        lassign [dict get $released $name] x y orient status
        lassign [$inst getLocation] now_x now_y
        if {$now_x != $x || $now_y != $y} {
            error "ECO placement: 1.1 cell $name moved"
        }
        if {[[$inst getMaster] getName] ne [dict get $released_masters $name]} {
            error "ECO repair: 1.1 cell $name was resized"
        }
    }
}
detailed_route -output_drc $reports_dir/8_eco.drc -bottom_routing_layer Metal1 -top_routing_layer TopMetal1

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# The cells that the ECO added, with their places, for the release record and its picture.
set out [open $build_dir/added_cells.txt w]
foreach name $added {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $out [format "%s %s %.2f %.2f" $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $out

save_stage 8_eco
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# EXTRACTED TIMING
set_extraction_rc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_file 8_eco spef]
read_spef [stage_file 8_eco spef]
report_stage 8_eco
report_clock_tree 8_eco
