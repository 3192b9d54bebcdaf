# SCAN CHAINS
# Stitched by location after global placement. Each chain holds the scan flops of one clock, in strips of
# strip_width um walked up and down in turn, so that every hop is short. The order of every chain is written
# to scan_chains.txt in the build folder for the scan shift simulation.
set block [ord::get_db_block]
set strip_width 40.0
set scan_masters {sg13g2_sdf*}

proc scan_flops {clock} {
    global block scan_masters
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [string match $scan_masters [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Strips run north to south, visited from the west or the east end. The first strip is walked southwards.
proc snake {insts direction} {
    global strip_width
    if {![llength $insts]} {
        return {}
    }
    set strips {}
    foreach inst $insts {
        lassign [centre $inst] x y
        dict lappend strips [expr {int(floor($x / $strip_width))}] [list $y $inst]
    }
    set order [expr {$direction eq "west" ? "-decreasing" : "-increasing"}]
    set southwards 1
    set walk {}
    foreach strip [lsort -integer $order [dict keys $strips]] {
        set sense [expr {$southwards ? "-decreasing" : "-increasing"}]
        foreach entry [lsort -real $sense -index 0 [dict get $strips $strip]] {
            lappend walk [lindex $entry 1]
        }
        set southwards [expr {!$southwards}]
    }
    return $walk
}

# Out along the northern half and back along the southern half, so that a chain ends where it starts.
proc loop {insts outwards} {
    set ys [lsort -real [lmap inst $insts {lindex [centre $inst] 1}]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set north {}
    set south {}
    foreach inst $insts {
        if {[lindex [centre $inst] 1] >= $middle} {
            lappend north $inst
        } else {
            lappend south $inst
        }
    }
    set back [expr {$outwards eq "west" ? "east" : "west"}]
    return [concat [snake $north $outwards] [snake $south $back]]
}

# A synchronizer's first stage is moved to just ahead of its second stage, so its Q reaches no other flop and
# no chain ends on it.
proc keep_synchronizers {walk} {
    set names [lmap inst $walk {$inst getName}]
    foreach inst $walk {
        set name [$inst getName]
        if {![regexp {^(.*)\.stage1(\$.*)$} $name -> prefix suffix]} continue
        set second [lsearch -exact $names "$prefix.stage2$suffix"]
        if {$second < 0} {
            error "scan stitch: $name has no second stage in its chain"
        }
        set first [lsearch -exact $names $name]
        set names [lreplace $names $first $first]
        set walk [lreplace $walk $first $first]
        set second [lsearch -exact $names "$prefix.stage2$suffix"]
        set names [linsert $names $second $name]
        set walk [linsert $walk $second $inst]
    }
    return $walk
}

# Each SCD takes the Q of the flop before it, the first takes the chain's input. Returns the last Q.
proc stitch {walk input} {
    set previous $input
    foreach inst $walk {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    return $previous
}

# The RTL drives each scan output through a buffer from a tie cell. Both go once nothing else reads the tie.
proc free_output {bterm} {
    set old [$bterm getNet]
    $bterm disconnect
    foreach iterm [$old getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set driver [$iterm getInst]
        set tie [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
            odb::dbNet_destroy $tie
        }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
        odb::dbNet_destroy $old
    }
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan stitch: no net on port $name"
    }
    return [$bterm getNet]
}

# The port that drives a net, through the buffers and inverter pairs that placement put in.
proc driving_port {net} {
    set inverted 0
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return [expr {$inverted ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

# Whether a net reaches another through buffers and inverters alone: "even", "odd" or "" for no.
proc driven_through {source net} {
    set inverted 0
    while {$net ne $source} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return [expr {$inverted ? "odd" : "even"}]
}

# Buffers and inverters that placement put on a net that now drives nothing go, back to the first net with a load.
proc drop_unloaded {net} {
    while {![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        set iterm [lindex [$net getITerms] 0]
        set driver [$iterm getInst]
        if {[$iterm getIoType] ne "OUTPUT" || ![regexp {^sg13g2_(buf|inv)} [[$driver getMaster] getName]]} {
            return
        }
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

set chain_file [open $build_dir/scan_chains.txt w]
proc record {chain clock input output walk {tail {}}} {
    global chain_file
    puts $chain_file "chain $chain $clock $input $output [expr {[llength $walk] + [llength $tail]}]"
    foreach inst $walk {
        puts $chain_file [$inst getName]
    }
    foreach name $tail {
        puts $chain_file $name
    }
}

set stitched 0
switch $design {
    pfb_part {
        # PARTITION
        # Chains 0 and 1 split the clk flops at the median x, west and east, each leaving from the scan pins
        # at the middle of the north edge and coming back to them. Chain 2 holds the ring_clk flops.
        set core_flops [lsort -real -index 0 [lmap inst [scan_flops clk] {list [lindex [centre $inst] 0] $inst}]]
        set half [expr {[llength $core_flops] / 2}]
        set west [lmap entry [lrange $core_flops 0 [expr {$half - 1}]] {lindex $entry 1}]
        set east [lmap entry [lrange $core_flops $half end] {lindex $entry 1}]

        # A synchronizer's first stage joins the chain of its second stage.
        foreach {from to} {west east east west} {
            set to_names [lmap inst [set $to] {$inst getName}]
            foreach inst [set $from] {
                if {![regexp {^(.*)\.stage1(\$.*)$} [$inst getName] -> prefix suffix]} continue
                if {"$prefix.stage2$suffix" ni $to_names} continue
                set $from [lsearch -all -inline -not -exact [set $from] $inst]
                lappend $to $inst
            }
        }
        set chains [list 0 clk [loop $west west] 1 clk [loop $east east] 2 ring_clk [snake [scan_flops ring_clk] east]]
        foreach {chain clock walk} $chains {
            set walk [keep_synchronizers $walk]
            set output [$block findBTerm "scan_out\[$chain\]"]
            free_output $output
            $output connect [stitch $walk [port_net "scan_in\[$chain\]"]]
            record $chain $clock "scan_in\[$chain\]" "scan_out\[$chain\]" $walk
            incr stitched [llength $walk]
        }
    }
    pfb_top {
        # TOP
        # Chain c (0 to 7) is a top segment on clk ahead of chain c mod 2 of u_part(c/2) and one top flop after it,
        # and chain 8 the top's ring_clk segment ahead of chain 2 of every partition in turn. The segments end at
        # the partition's scan input, which the netlist already links to the top's.
        # Each clk chain ends on a top flop beside the scan outputs. A partition's scan output is then captured in
        # the top, within the partition's own output budget, and does not run across the die to a port.
        set port_xs {}
        set port_ys {}
        for {set chain 0} {$chain < 8} {incr chain} {
            set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
            lappend port_xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            lappend port_ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set port_x [expr {[tcl::mathop::+ {*}$port_xs] / 8.0}]
        set port_y [expr {[tcl::mathop::+ {*}$port_ys] / 8.0}]
        set candidates {}
        foreach inst [scan_flops clk] {
            if {[string match {*.stage1*} [$inst getName]]} continue
            lassign [centre $inst] x y
            lappend candidates [list [expr {hypot($x - $port_x, $y - $port_y)}] $inst]
        }
        set tails [lmap entry [lrange [lsort -real -index 0 $candidates] 0 7] {lindex $entry 1}]

        # The other clk flops are split into four bands of equal count by height, south to north as the partitions
        # are stacked, and each band at its median x into a west (even) and an east (odd) segment, so that every
        # chain holds an even share of the top's flops. A synchronizer's first stage joins its second stage.
        set by_height [lsort -real -index 0 [lmap inst [scan_flops clk] {
            expr {$inst in $tails ? [continue] : [list [lindex [centre $inst] 1] $inst]}}]]
        set count [llength $by_height]
        set segments [dict create]
        foreach band {0 1 2 3} {
            set first [expr {$band * $count / 4}]
            set last [expr {($band + 1) * $count / 4 - 1}]
            set by_x [lsort -real -index 0 [lmap entry [lrange $by_height $first $last] {
                list [lindex [centre [lindex $entry 1]] 0] [lindex $entry 1]}]]
            set half [expr {[llength $by_x] / 2}]
            dict set segments [expr {2 * $band}] [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}]
            dict set segments [expr {2 * $band + 1}] [lmap entry [lrange $by_x $half end] {lindex $entry 1}]
        }
        set segment_of [dict create]
        dict for {segment members} $segments {
            foreach inst $members {
                dict set segment_of [$inst getName] $segment
            }
        }
        dict for {name segment} $segment_of {
            if {![regexp {^(.*)\.stage1(\$.*)$} $name -> prefix suffix]} continue
            if {![dict exists $segment_of "$prefix.stage2$suffix"]} {
                error "scan stitch: $name has no second stage among the top's segments"
            }
            set second [dict get $segment_of "$prefix.stage2$suffix"]
            if {$second == $segment} continue
            set inst [$block findInst $name]
            dict set segments $segment [lsearch -all -inline -not -exact [dict get $segments $segment] $inst]
            dict lappend segments $second $inst
        }

        set part_chains {}
        set in [open [file dirname $::env(PART_VIEWS)]/scan_chains.txt]
        foreach line [split [read $in] "\n"] {
            if {[regexp {^chain (\d+)} $line -> chain]} continue
            if {$line ne ""} {
                dict lappend part_chains $chain $line
            }
        }
        close $in

        for {set chain 0} {$chain < 9} {incr chain} {
            if {$chain < 8} {
                set clock clk
                set parts [list [expr {$chain / 2}]]
                set inner [expr {$chain % 2}]
                set walk [snake [expr {[dict exists $segments $chain] ? [dict get $segments $chain] : {}}] \
                    [expr {$chain % 2 ? "west" : "east"}]]
            } else {
                set clock ring_clk
                set parts {0 1 2 3}
                set inner 2
                set walk [snake [scan_flops ring_clk] east]
            }
            set walk [keep_synchronizers $walk]
            set entry [[$block findInst u_part[lindex $parts 0]] findITerm "scan_in\[$inner\]"]
            set input [$entry getNet]
            if {[driving_port $input] ne "scan_in\[$chain\]"} {
                error "scan stitch: u_part[lindex $parts 0]/scan_in\[$inner\] is not fed by scan_in\[$chain\]"
            }
            if {[llength $walk]} {
                set last [stitch $walk $input]
                $entry disconnect
                $entry connect $last
            }
            set tail {}
            foreach part $parts {
                foreach name [dict get $part_chains $inner] {
                    lappend tail u_part$part/$name
                }
            }
            if {$chain < 8} {
                set exit [[[$block findInst u_part[lindex $parts 0]] findITerm "scan_out\[$inner\]"] getNet]
                set port [$block findBTerm "scan_out\[$chain\]"]
                if {[driven_through $exit [$port getNet]] ne "even"} {
                    error "scan stitch: scan_out\[$chain\] is not driven by u_part[lindex $parts 0]/scan_out\[$inner\]"
                }
                set last [lindex $tails $chain]
                set last_out [[$last findITerm Q] getNet]
                if {$last_out eq "NULL"} {
                    error "scan stitch: [$last getName] has no Q net to end chain $chain"
                }
                [$last findITerm SCD] disconnect
                [$last findITerm SCD] connect $exit
                set old [$port getNet]
                $port disconnect
                $port connect $last_out
                drop_unloaded $old
                lappend tail [$last getName]
                incr stitched
            }
            record $chain $clock "scan_in\[$chain\]" "scan_out\[$chain\]" $walk $tail
            incr stitched [llength $walk]
        }
    }
}
close $chain_file

# Every scan flop must sit in exactly one chain.
set flops 0
foreach inst [$block getInsts] {
    if {[string match $scan_masters [[$inst getMaster] getName]]} {
        incr flops
    }
}
if {$flops != $stitched} {
    error "scan stitch: $stitched of $flops scan flops are in a chain"
}
puts "scan stitch: $stitched flops"
