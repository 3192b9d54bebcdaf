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
        set chains {0 clk 1 clk 2 ring_clk}             ;# chain and its clock
        set chain_spread 10.0           ;# percent a chain's own flops may stray from an even share of its clock's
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
        set chains {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 ring_clk}
        set chain_spread 10.0           ;# percent, as in the partition
        set chain_parts {
            0 {u_part0 0} 1 {u_part0 1} 2 {u_part1 0} 3 {u_part1 1} 4 {u_part2 0} 5 {u_part2 1}
            6 {u_part3 0} 7 {u_part3 1} 8 {u_part0 2 u_part1 2 u_part2 2 u_part3 2}
        }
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

# SCAN CHAINS
# Each chain is traced in the layout from its scan output back to its scan input: a scan flop's Q is reached
# from the next flop's SCD, through any buffers and inverters that placement put in, and at the top a
# partition's scan output leads on to the same partition's scan input.
# The flops that a chain holds in the level are held to an even share of the level's scan flops on its clock.
# Both levels split their clk flops by count, so each chain's own flops must lie within 10% of an even share.
# The partition's part of a top chain is held by the partition's own check.
set chain_dir [file dirname $::env(DEF_FILE)]

proc cannot_check_chains {text} {
    puts "FLOORPLAN CHECK CANNOT RUN: $text"
    exit 1
}

proc chain_file {file} {
    if {![file exists $file]} {
        cannot_check_chains "no chain file $file"
    }
    set in [open $file]
    set listed {}
    set chain ""
    foreach line [split [string trim [read $in]] "\n"] {
        if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> chain clock input output length]} {
            dict set listed $chain [dict create clock $clock length $length flops {}]
        } elseif {$chain ne "" && [regexp {^\S+$} $line]} {
            dict with listed $chain {
                lappend flops $line
            }
        } else {
            cannot_check_chains "$file: unparsed line '$line'"
        }
    }
    close $in
    dict for {chain entry} $listed {
        if {[llength [dict get $entry flops]] != [dict get $entry length]} {
            cannot_check_chains "$file: chain $chain lists [llength [dict get $entry flops]] flops, not [dict get $entry length]"
        }
    }
    return $listed
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc signal_inputs {inst} {
    return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# The port whose clock reaches a pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set output [driver $net]
        if {$output eq ""} {
            return "no driver"
        }
        set inst [$output getInst]
        set inputs [signal_inputs $inst]
        if {[[$output getMTerm] getName] eq "GCLK"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return "[$inst getName] ([[$inst getMaster] getName])"
        }
    }
    return "no port"
}

# SEQUENTIAL CELLS
# A cell is sequential when its master has a clock or latch enable pin, and a scan flop when it also has a scan
# input. The latch inside a clock gate (a master with GCLK) is part of the gate and needs no chain. Every other
# sequential cell is a scan flop but the reset sources, which stay plain and off the chains (flow/lib/scan.tcl).
source flow/lib/scan.tcl
set reset_sources [reset_source_flops $block]
set scan_flops {}
set plain_flops {}
set latches {}
set clock_gates 0
foreach cell $cells {
    set master [$cell getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
        incr clock_gates
    } elseif {[$master findMTerm GATE] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"} {
        lappend latches $cell
    } elseif {[$master findMTerm CLK] ne "NULL"} {
        if {[$master findMTerm SCD] ne "NULL"} {
            lappend scan_flops $cell
        } else {
            lappend plain_flops $cell
        }
    }
}
puts "sequential cells [expr {[llength $scan_flops] + [llength $plain_flops] + [llength $latches]}]:\
    [llength $scan_flops] scan flops, [llength $plain_flops] plain flops, [llength $latches] latches;\
    $clock_gates clock gates"
puts "reset source flops [dict size $reset_sources]"
if {![llength $scan_flops]} {
    miss "no scan flops"
}

foreach cell $scan_flops {
    if {[dict exists $reset_sources [$cell getName]]} {
        miss "[$cell getName] makes a reset but is a scan flop ([[$cell getMaster] getName])"
    }
}
foreach cell $plain_flops {
    if {[dict exists $reset_sources [$cell getName]]} {
        puts "off the chains: [$cell getName] ([[$cell getMaster] getName]), reset source"
    } else {
        miss "[$cell getName] is a plain flop ([[$cell getMaster] getName]) on no chain"
    }
}
foreach cell $latches {
    miss "[$cell getName] is a latch ([[$cell getMaster] getName]) on no chain"
}

# Clock domains
# Each scan flop's clock is traced to its port. The even share of a chain is the level's scan flops on its clock
# over the chains on that clock.
set flop_clocks {}
set domains {}
foreach cell $scan_flops {
    set port [clock_port [$cell findITerm CLK]]
    dict set flop_clocks [$cell getName] $port
    dict lappend domains $port [$cell getName]
}
dict for {port members} $domains {
    puts "scan flops on $port [llength $members]"
    if {$port ni [dict values $chains]} {
        miss "[llength $members] scan flops are clocked from $port, which has no chain, such as [lindex $members 0]"
    }
}

# Synchronizer first stages, named by the instances of the synchronizer wrappers in the RTL.
foreach wrapper {cell_sync reset_sync} {
    set in [open rtl/$wrapper.v]
    set text [read $in]
    close $in
    if {![regexp {reg stage1;} $text] || ![regexp {reg stage2;} $text]} {
        cannot_check_chains "rtl/$wrapper.v has no registers stage1 and stage2"
    }
}
set sync_names {}
foreach file [glob rtl/*.v] {
    set in [open $file]
    foreach line [split [read $in] "\n"] {
        if {[regexp {^\s*(?:cell_sync|reset_sync)\s+(\w+)\s*\(} $line -> name]} {
            lappend sync_names $name
        }
    }
    close $in
}
set first_stage "^(.*\\.)?([join $sync_names |])\\.stage1(\\\$.*)?\$"
set first_stages 0
foreach cell $cells {
    if {[regexp $first_stage [$cell getName]]} {
        incr first_stages
    }
}
puts "synchronizer first stages [llength $sync_names] in the RTL, $first_stages in the layout"
if {![llength $sync_names] || !$first_stages} {
    cannot_check_chains "no synchronizer first stage found by the wrappers' instance names"
}

# Chain files: the level's own and, at the top, the partition's beside its abstract.
set listed [chain_file $chain_dir/scan_chains.txt]
set part_listed {}
if {$level eq "pfb_top"} {
    foreach lef $::env(LEF_FILES) {
        if {[file tail $lef] eq "$part_master.lef"} {
            set part_listed [chain_file [file dirname [file dirname $lef]]/scan_chains.txt]
        }
    }
    if {![dict size $part_listed]} {
        cannot_check_chains "no abstract $part_master.lef in LEF_FILES, so no partition chain file"
    }
}

set scan_outputs [lmap bterm [$block getBTerms] {expr {[string match scan_out* [$bterm getName]] ? $bterm : [continue]}}]
puts "scan chains [llength $scan_outputs]"
if {[llength $scan_outputs] != [dict size $chains]} {
    miss "[llength $scan_outputs] scan outputs, not [dict size $chains] chains"
}
if {[dict size $listed] != [dict size $chains]} {
    miss "$chain_dir/scan_chains.txt lists [dict size $listed] chains, not [dict size $chains]"
}

set on_chain {}
set held_stages 0
dict for {chain clock} $chains {
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        miss "chain $chain: no net on scan_out\[$chain\]"
        continue
    }

    # Trace from the output back to the input. Each link is a flop or a partition's own chain.
    set links {}
    set net [$output getNet]
    set input ""
    set broken ""
    set seen_nets {}
    while {$broken eq ""} {
        if {[dict exists $seen_nets [$net getName]]} {
            set broken "it loops at net [$net getName]"
            break
        }
        dict set seen_nets [$net getName] 1
        set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
        if {[llength $ports]} {
            set input [lindex $ports 0]
            break
        }
        set from [driver $net]
        if {$from eq ""} {
            set broken "net [$net getName] has no driver"
            break
        }
        set inst [$from getInst]
        set master [$inst getMaster]
        set pin [[$from getMTerm] getName]
        if {[dict exists $flop_clocks [$inst getName]] && $pin eq "Q"} {
            if {[dict exists $on_chain [$inst getName]]} {
                set broken "[$inst getName] is already on chain [dict get $on_chain [$inst getName]]"
                break
            }
            dict set on_chain [$inst getName] $chain
            set links [linsert $links 0 [list flop $inst]]
            set net [[$inst findITerm SCD] getNet]
        } elseif {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
            set links [linsert $links 0 [list part [$inst getName] $inner]]
            set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
        } elseif {![$master isBlock] && [llength [signal_inputs $inst]] == 1 && [$inst findITerm CLK] eq "NULL"} {
            set net [[lindex [signal_inputs $inst] 0] getNet]
        } else {
            set broken "it passes through [$inst getName] ([$master getName] $pin)"
            break
        }
        if {$net eq "NULL"} {
            set broken "an input of [$inst getName] is not connected"
        }
    }
    if {$broken ne ""} {
        miss "chain $chain is broken: $broken"
        continue
    }
    if {$input ne "scan_in\[$chain\]"} {
        miss "chain $chain starts at $input, not scan_in\[$chain\]"
    }

    # Length, share, clocks and the order that the chain file gives.
    set length 0
    set flops 0
    set names {}
    set parts {}
    set clocks {}
    foreach link $links {
        if {[lindex $link 0] eq "flop"} {
            set inst [lindex $link 1]
            incr length
            incr flops
            lappend names [$inst getName]
            dict lappend clocks [dict get $flop_clocks [$inst getName]] [$inst getName]
        } else {
            lassign $link - part inner
            lappend parts $part $inner
            if {![dict exists $part_listed $inner]} {
                miss "chain $chain enters $part at scan_in\[$inner\], which the partition's chain file does not list"
                continue
            }
            set inner_chain [dict get $part_listed $inner]
            incr length [dict get $inner_chain length]
            foreach name [dict get $inner_chain flops] {
                lappend names $part/$name
            }
            set inner_clock [[$block findInst $part] findITerm [dict get $inner_chain clock]]
            dict lappend clocks [clock_port $inner_clock] "$part chain $inner"
        }
    }
    set clock_chains [llength [lmap {other other_clock} $chains {expr {$other_clock eq $clock ? $other : [continue]}}]]
    set domain [expr {[dict exists $domains $clock] ? [llength [dict get $domains $clock]] : 0}]
    set share [expr {double($domain) / $clock_chains}]
    set off [expr {$domain ? 100.0 * ($flops - $share) / $share : 0.0}]
    puts [format "chain %d: %d flops, %d in this level against a share of %.1f (%+.1f%%), clock %s" $chain $length \
        $flops $share $off [join [dict keys $clocks] ", "]]
    if {!$domain} {
        miss "chain $chain is on $clock, which clocks no scan flop of the level"
    } elseif {abs($off) > $chain_spread} {
        miss [format "chain %d holds %d of the level's %d scan flops on %s, %+.1f%% off an even share of %.1f" \
            $chain $flops $domain $clock $off $share]
    }
    dict for {port members} $clocks {
        if {$port ne $clock} {
            miss "chain $chain is on $clock, but [llength $members] of its links are on $port, such as [lindex $members 0]"
        }
    }
    if {[info exists chain_parts]} {
        if {$parts ne [dict get $chain_parts $chain]} {
            miss "chain $chain runs through {$parts}, not {[dict get $chain_parts $chain]}"
        }
    }

    # A synchronizer's first stage hands on only to its own second stage, so no chain or segment ends on it.
    foreach link $links next [lrange $links 1 end] {
        if {[lindex $link 0] ne "flop"} continue
        set name [[lindex $link 1] getName]
        if {![regexp $first_stage $name -> prefix instance]} continue
        set second "$prefix$instance.stage2"
        incr held_stages
        if {$next eq ""} {
            miss "chain $chain ends on the synchronizer first stage $name"
        } elseif {[lindex $next 0] ne "flop"} {
            miss "chain $chain hands the synchronizer first stage $name on to [lindex $next 1]"
        } elseif {![string equal -length [string length $second] $second [[lindex $next 1] getName]]} {
            miss "chain $chain hands the synchronizer first stage $name on to [[lindex $next 1] getName], not to its second stage"
        }
    }

    if {![dict exists $listed $chain]} continue
    set entry [dict get $listed $chain]
    if {[dict get $entry clock] ne $clock} {
        miss "$chain_dir/scan_chains.txt gives chain $chain on [dict get $entry clock], not $clock"
    }
    if {[dict get $entry flops] ne $names} {
        set first [lindex [lmap a [dict get $entry flops] b $names {expr {$a eq $b ? [continue] : [list $a $b]}}] 0]
        miss "$chain_dir/scan_chains.txt disagrees with the layout on chain $chain:\
            [dict get $entry length] flops listed, $length traced; first difference {$first}"
    }
}

puts "synchronizer first stages on a chain $held_stages"

puts "scan flops on a chain [dict size $on_chain] of [llength $scan_flops]"
if {[dict size $on_chain] != [llength $scan_flops]} {
    set off_chain [lmap cell $scan_flops {expr {[dict exists $on_chain [$cell getName]] ? [continue] : [$cell getName]}}]
    miss "[llength $off_chain] scan flops are on no chain, such as [lindex $off_chain 0]"
}

if {$misses} {
    puts "FLOORPLAN CHECK FAILED: $level, $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED: $level"
