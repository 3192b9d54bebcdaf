# RULES
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "pfb_part"}]
switch $level {
    pfb_part {
        set least_utilization 52.0      ;# percent, cells and macros over the core, fill excluded
        set least_channel 150.0         ;# um between the two bank rows
        set bank_keepout 5.0            ;# um from any bank edge free of standard cells
        set clock_offset 0.02           ;# largest distance of clk and the resets from the middle of the south edge, as a share of the width
        set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
        set supply_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
        set bank_master RM_IHPSG13_2P_256x16_c2_bm_bist
        set pin_sides {
            west  {ctl_run smp_* rd_* coef_data* bist_*}
            east  {fft_*}
            south {clk rst_n ring_rst_n}
            south_or_north {ring_* scan_*}
        }
    }
    pfb_top {
        set widest_channel 40.0         ;# um between stacked partitions
        set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
        set supply_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
        set part_master pfb_part
        set pin_sides {
            west  {in_* clk rst_n}
            east  {out_*}
            south {ring_*}
            north {scan_*}
        }
    }
    default {
        puts "FLOORPLAN CHECK CANNOT RUN: no rules for $level"
        exit 1
    }
}

if {![file exists $::env(DEF_FILE)]} {
    puts "FLOORPLAN CHECK CANNOT RUN: no $::env(DEF_FILE)"
    exit 1
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    puts "FLOORPLAN CHECK CANNOT RUN: $::env(DEF_FILE) holds [$block getName], not $level"
    exit 1
}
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
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.2f%%" $utilization]
if {[info exists least_utilization] && $utilization < $least_utilization} {
    miss [format "utilization %.2f%% is under %.1f%%" $utilization $least_utilization]
}

# BANKS
# Each bank's pins lie on its own south edge (R0), which faces north once mirrored (MX). Every pin edge must
# face the channel, so the southern row is MX and the northern row R0.
if {$level eq "pfb_part"} {
    set banks [lmap inst $macros {expr {[[$inst getMaster] getName] eq $bank_master ? $inst : [continue]}}]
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
}

# PARTITIONS
# Four unmirrored copies stacked south to north, with plain channels between them.
if {$level eq "pfb_top"} {
    set parts [lmap inst $macros {expr {[[$inst getMaster] getName] eq $part_master ? $inst : [continue]}}]
    set srams [lmap inst $macros {expr {[[$inst getMaster] getName] ne $part_master ? $inst : [continue]}}]
    if {[llength $parts] != 4} {
        miss "[llength $parts] partitions, not 4"
    }
    set parts [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $parts]
    foreach part $parts {
        if {[$part getOrient] ne "R0"} {
            miss "[$part getName] is [$part getOrient], not R0"
        }
    }
    foreach lower [lrange $parts 0 end-1] upper [lrange $parts 1 end] {
        set channel [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
        puts [format "channel %.2f um between %s and %s" $channel [$lower getName] [$upper getName]]
        if {$channel > $widest_channel} {
            miss [format "channel of %.2f um between %s and %s is over %.1f um" $channel \
                [$lower getName] [$upper getName] $widest_channel]
        }
        if {[[$upper getBBox] xMin] != [[$lower getBBox] xMin]} {
            miss "[$upper getName] is not aligned with [$lower getName]"
        }
    }

    # SRAMS
    # Each SRAM is turned a quarter, and its signal pins lie on the edge that faces the partitions.
    if {[llength $parts]} {
        set parts_west [tcl::mathfunc::min {*}[lmap part $parts {[$part getBBox] xMin}]]
        set parts_east [tcl::mathfunc::max {*}[lmap part $parts {[$part getBBox] xMax}]]
    }
    foreach sram $srams {
        set name [$sram getName]
        if {[$sram getOrient] ni {R90 R270 MXR90 MYR90}} {
            miss "$name is [$sram getOrient], not turned a quarter"
        }
        set box [$sram getBBox]
        if {![llength $parts]} break
        if {[$box xMax] <= $parts_west} {
            set wanted east
        } elseif {[$box xMin] >= $parts_east} {
            set wanted west
        } else {
            miss "$name lies in neither column"
            continue
        }
        set pins {}
        foreach iterm [$sram getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            lappend pins [$iterm getBBox]
        }
        if {![llength $pins]} {
            miss "$name has no signal pins"
            continue
        }
        set gaps [dict create \
            west  [expr {[tcl::mathfunc::min {*}[lmap pin $pins {$pin xMin}]] - [$box xMin]}] \
            east  [expr {[$box xMax] - [tcl::mathfunc::max {*}[lmap pin $pins {$pin xMax}]]}] \
            south [expr {[tcl::mathfunc::min {*}[lmap pin $pins {$pin yMin}]] - [$box yMin]}] \
            north [expr {[$box yMax] - [tcl::mathfunc::max {*}[lmap pin $pins {$pin yMax}]]}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
        puts "$name [$sram getOrient], pins on its $side edge"
        if {$side ne $wanted} {
            miss "$name has its pins on its $side edge, away from the partitions ($wanted wanted)"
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

if {$level eq "pfb_part"} {
    set half [expr {([$die xMin] + [$die xMax]) / 2.0}]
    foreach name {clk rst_n ring_rst_n} {
        set pin [lindex [[$block findBTerm $name] getBPins] 0]
        set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2.0}]
        if {abs($x - $half) > $clock_offset * [$die dx]} {
            miss [format "%s is %.1f um from the middle of the south edge" $name [um [expr {abs($x - $half)}]]]
        }
    }
}

# SUPPLY LAYERS
# Special wiring stays on the grid's layers, and the layers above the signal layers carry supplies alone.
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set allowed [expr {[$net getSigType] in {POWER GROUND} ? $supply_layers : $signal_layers}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] ni $allowed} {
                miss "special wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}

# SIGNAL LAYERS
# Every routed signal and clock segment lies on the level's signal layers. A placed layout has none yet.
set routed 0
set outside {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} continue
        set layer [[$decoder getLayer] getName]
        if {$layer ni $signal_layers && ![dict exists $outside $layer]} {
            dict set outside $layer [$net getName]
        }
    }
}
puts "routed signal nets $routed"
dict for {layer net} $outside {
    miss "signal wiring on $layer, such as $net"
}

# ROUTING SETTINGS
# The flow's own limit on signal layers must stay within the level's signal layers.
set settings_file flow/$level/setup.tcl
set setup [open $settings_file]
set settings [read $setup]
close $setup
if {![regexp {set_routing_layers -signal (\S+)-(\S+) -clock (\S+)-(\S+)} $settings -> low high clock_low clock_high]} {
    miss "no signal layer setting in $settings_file"
} else {
    foreach layer [list $low $high $clock_low $clock_high] {
        if {$layer ni $signal_layers} {
            miss "routing layer $layer is outside [lindex $signal_layers 0] to [lindex $signal_layers end]"
        }
    }
}

# SCAN FLOPS
# Every flop is a scan flop but the reset sources, which stay plain (flow/lib/scan.tcl).
source flow/lib/scan.tcl
set reset_sources [reset_source_flops [ord::get_db_block]]
set scan 0
foreach cell $cells {
    set master [[$cell getMaster] getName]
    set source [dict exists $reset_sources [$cell getName]]
    if {[string match sg13g2_sdf* $master]} {
        incr scan
        if {$source} {
            miss "[$cell getName] makes a reset but is a scan flop ($master)"
        }
    } elseif {[string match sg13g2_df* $master] && !$source} {
        miss "[$cell getName] is a plain flop ($master)"
    }
}
puts "reset source flops [dict size $reset_sources]"

puts "scan flops $scan"
if {!$scan} {
    miss "no scan flops"
}

if {$misses} {
    puts "FLOORPLAN CHECK FAILED: $level, $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED: $level"
