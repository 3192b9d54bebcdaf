# RESET SOURCES
# A flop that makes an asynchronous reset stays a plain flop, out of every chain, and so do the flops that
# feed it: shifting data through them would reset the registers behind them in the middle of a shift. With
# rst_n and ring_rst_n held high in test they hold their released value. They are found by tracing each
# reset pin back through gates to the flops that drive it, and then each such flop's D back to the flops
# behind it.
proc clocked {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL"}]
}

# The flops whose outputs reach the D pin of inst through gates alone.
proc feeding_flops {inst} {
    set found {}
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} {
        return $found
    }
    set nets [list [$d getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[clocked $driver]} {
                lappend found $driver
                continue
            }
            foreach in [$driver getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                    lappend nets [$in getNet]
                }
            }
        }
    }
    return $found
}

# Returns the names of the reset source flops of the block as dict keys. Each RESET_B pin, and each reset pin
# of a partition, is traced back through the gates that drive it to the flops that make it.
proc reset_source_flops {block} {
    set reset_sources {}
    set nets {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "RESET_B" || ([[$inst getMaster] isBlock] && [string match *rst_n $pin])} {
                if {[$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[clocked $driver]} {
                dict set reset_sources [$driver getName] 1
                continue
            }
            foreach in [$driver getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                    lappend nets [$in getNet]
                }
            }
        }
    }

    set pending [dict keys $reset_sources]
    while {[llength $pending]} {
        set next {}
        foreach name $pending {
            foreach source [feeding_flops [$block findInst $name]] {
                if {![dict exists $reset_sources [$source getName]]} {
                    dict set reset_sources [$source getName] 1
                    lappend next [$source getName]
                }
            }
        }
        set pending $next
    }
    return $reset_sources
}
