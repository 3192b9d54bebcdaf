# RULES
set least_utilization 52.0              ;# percent, cells and macros over the core
set least_channel 150.0                 ;# um between the two bank rows
set bank_keepout 5.0                    ;# um from any bank edge free of standard cells
set clock_offset 0.02                   ;# largest distance of clk and the resets from the middle of the south edge, as a share of the width
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set bank_master RM_IHPSG13_2P_256x16_c2_bm_bist
set pin_sides {
    west  {ctl_run smp_* rd_* coef_data* bist_*}
    east  {fft_*}
    south {clk rst_n ring_rst_n}
    south_or_north {ring_* scan_*}
}

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set misses 0

proc miss {text} {
    global misses
    puts "MISS: $text"
    incr misses
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set banks {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq $bank_master} {
        lappend banks $inst
    } elseif {![$master isBlock]} {
        lappend cells $inst
    }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.2f%%" $utilization]
if {$utilization < $least_utilization} {
    miss [format "utilization %.2f%% is under %.1f%%" $utilization $least_utilization]
}

# BANKS
# Each bank's pins lie on its own south edge (R0), which faces north once mirrored (MX). Every pin edge must
# face the channel, so the southern row is MX and the northern row R0.
if {[llength $banks] != 4} {
    miss "[llength $banks] banks, not 4"
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south_tops {}
set north_bottoms {}
foreach bank $banks {
    set box [$bank getBBox]
    set orient [$bank getOrient]
    if {[$box yMax] <= $middle} {
        lappend south_tops [$box yMax]
        set wanted MX
    } elseif {[$box yMin] >= $middle} {
        lappend north_bottoms [$box yMin]
        set wanted R0
    } else {
        miss "[$bank getName] straddles the middle of the core"
        continue
    }
    if {$orient ne $wanted} {
        miss "[$bank getName] is $orient, so its pins face away from the channel ($wanted wanted)"
    }
    if {[$bank getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "[$bank getName] is not fixed"
    }
}
if {[llength $south_tops] && [llength $north_bottoms]} {
    set channel [um [expr {[tcl::mathfunc::min {*}$north_bottoms] - [tcl::mathfunc::max {*}$south_tops]}]]
    puts [format "channel %.2f um" $channel]
    if {$channel < $least_channel} {
        miss [format "channel of %.2f um is under %.1f um" $channel $least_channel]
    }
}

# KEEP-OUTS
set margin [ord::microns_to_dbu $bank_keepout]
foreach bank $banks {
    set box [$bank getBBox]
    foreach cell $cells {
        set other [$cell getBBox]
        if {[$other xMax] > [$box xMin] - $margin && [$other xMin] < [$box xMax] + $margin &&
            [$other yMax] > [$box yMin] - $margin && [$other yMin] < [$box yMax] + $margin} {
            miss "[$cell getName] lies within $bank_keepout um of [$bank getName]"
        }
    }
}

# PINS
proc pin_side {bterm} {
    global die
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { lappend sides west }
            if {[$box xMax] >= [$die xMax]} { lappend sides east }
            if {[$box yMin] <= [$die yMin]} { lappend sides south }
            if {[$box yMax] >= [$die yMax]} { lappend sides north }
            set layer [[$box getTechLayer] getName]
            if {$layer ni $::signal_layers} {
                miss "pin [$bterm getName] is on $layer"
            }
        }
    }
    return [lsort -unique $sides]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [pin_side $bterm]
    set shown [expr {$side eq "" ? "no edge" : "the $side edge"}]
    set wanted ""
    dict for {rule patterns} $pin_sides {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} {
                set wanted $rule
            }
        }
    }
    if {$wanted eq ""} {
        miss "pin $name has no side rule"
    } elseif {$wanted eq "south_or_north"} {
        if {$side ni {south north}} {
            miss "pin $name is on $shown, not on the south or north edge"
        }
    } elseif {$side ne $wanted} {
        miss "pin $name is on $shown, not on the $wanted edge"
    }
}

set half [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach name {clk rst_n ring_rst_n} {
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2.0}]
    if {abs($x - $half) > $clock_offset * [$die dx]} {
        miss [format "%s is %.1f um from the middle of the south edge" $name [um [expr {abs($x - $half)}]]]
    }
}

# SUPPLY LAYERS
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] ni $supply_layers} {
                miss "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}

# ROUTING SETTINGS
# The flow's own limit on signal layers must stop at Metal5.
set setup [open flow/pfb_part/setup.tcl]
set settings [read $setup]
close $setup
if {![regexp {set_routing_layers -signal (\S+)-(\S+) -clock (\S+)-(\S+)} $settings -> low high clock_low clock_high]} {
    miss "no signal layer setting in flow/pfb_part/setup.tcl"
} else {
    foreach layer [list $low $high $clock_low $clock_high] {
        if {$layer ni $signal_layers} {
            miss "routing layer $layer is outside [lindex $signal_layers 0] to [lindex $signal_layers end]"
        }
    }
}

# SCAN FLOPS
set scan 0
foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan
    } elseif {[string match sg13g2_df* $master]} {
        miss "[$cell getName] is a plain flop ($master)"
    }
}
puts "scan flops $scan"
if {!$scan} {
    miss "no scan flops"
}

if {$misses} {
    puts "FLOORPLAN CHECK FAILED: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
