# SCAN TWINS
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}

# RESET SOURCES
# A flop that makes an asynchronous reset stays a plain flop, out of every chain, and so do the flops that
# feed it: shifting data through them would reset the registers behind them in the middle of a shift. With
# rst_n and ring_rst_n held high in test they hold their released value. They are found by tracing each
# flop's output through gates to a RESET_B pin or a partition's reset pin, and then each such flop's D back
# to the flops behind it.
proc clocked {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc reaches_reset {net depth} {
    if {$net eq "NULL" || $depth > 6} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "RESET_B" || ([[$inst getMaster] isBlock] && [string match *rst_n $pin])} {
            return 1
        }
        if {[clocked $inst]} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [reaches_reset [$out getNet] [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

proc feeding_flops {inst depth} {
    set found {}
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL" || $depth > 6} {
        return $found
    }
    foreach iterm [[$d getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[clocked $driver]} {
            lappend found $driver
        } else {
            foreach in [$driver getITerms] {
                if {[$in isInputSignal]} {
                    set d_net [$in getNet]
                    if {$d_net eq "NULL"} continue
                    foreach source [$d_net getITerms] {
                        if {[$source isOutputSignal] && [clocked [$source getInst]]} {
                            lappend found [$source getInst]
                        }
                    }
                }
            }
        }
    }
    return $found
}

set reset_sources {}
foreach inst [$block getInsts] {
    if {[clocked $inst] && [$inst findITerm Q] ne "NULL" && [reaches_reset [[$inst findITerm Q] getNet] 0]} {
        dict set reset_sources [$inst getName] 1
    }
}
set pending [dict keys $reset_sources]
while {[llength $pending]} {
    set next {}
    foreach name $pending {
        foreach source [feeding_flops [$block findInst $name] 0] {
            if {![dict exists $reset_sources [$source getName]]} {
                dict set reset_sources [$source getName] 1
                lappend next [$source getName]
            }
        }
    }
    set pending $next
}
puts "scan swap: [dict size $reset_sources] reset source flops stay out of the chains: [lsort [dict keys $reset_sources]]"

# Each flop is replaced by its twin under the same name, so that the registers still pair with the RTL.
# Until the chains are stitched by place, each SCD reads the flop's own Q, which holds the flop in shift and
# leaves no input open. The stitch then moves SCD to the flop before it in its chain.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} continue
    set name [$inst getName]
    if {[dict exists $reset_sources $name]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    if {![dict exists $nets Q]} {
        dict set nets Q [odb::dbNet_create $block "${name}_scan_q"]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect [dict get $nets Q]
    incr swapped
}

set left {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]] && ![dict exists $reset_sources [$inst getName]]} {
        lappend left [$inst getName]
    }
}
if {[llength $left]} {
    error "scan swap: flops without a scan twin: [lrange $left 0 9]"
}
puts "scan swap: $swapped flops"
