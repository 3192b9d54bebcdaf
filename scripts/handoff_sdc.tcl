source flow/lib/platform.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set sdc constraints/${level}_$mode.sdc
set out_sdc $::env(OUT_SDC)
set facts_file $::env(FACTS)
set commit $::env(COMMIT)
foreach file [list $netlist $spef $sdc] {
    if {![file exists $file]} {
        error "missing input $file"
    }
}
file mkdir [file dirname $out_sdc] [file dirname $facts_file]

# DESIGN
# Each level is timed alone, as sign-off times it: the top reads the partition by its timing view of the
# corner.
if {$level eq "pfb_top"} {
    set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
    set blocks [dict create pfb_part $::env(PART_VIEWS)]
} else {
    set macros {RM_IHPSG13_2P_256x16_c2_bm_bist}
    set blocks {}
}
read_views_lef $macros $blocks
read_corners $macros $blocks [list $corner]
read_verilog $netlist
link_design $level
read_spef $spef

# REFERENCE REGISTERS
# The committed SDC takes each clock's budget reference from the helper that it sources. Each answer is kept,
# so that the arrival of the register that it names can be written out as numbers.
namespace eval ::handoff {
    variable references {}
    variable helper ""
}
rename ::source ::handoff::real_source
proc ::source {args} {
    uplevel 1 [list ::handoff::real_source {*}$args]
    if {[llength [info procs ::at_mean_arrival]] && ![string match "*::handoff::*" [info body ::at_mean_arrival]]} {
        set ::handoff::helper [lindex $args end]
        if {[llength [info commands ::handoff::helper_at_mean_arrival]]} {
            rename ::handoff::helper_at_mean_arrival {}
        }
        rename ::at_mean_arrival ::handoff::helper_at_mean_arrival
        proc ::at_mean_arrival {clock} {
            set words [::handoff::helper_at_mean_arrival $clock]
            dict set ::handoff::references $clock $words
            return $words
        }
    }
}

# SIGN-OFF CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

set facts [open $facts_file w]
puts $facts "level\t$level"
puts $facts "mode\t$mode"
puts $facts "corner\t$corner"
puts $facts "spef\t$spef"
puts $facts [format "original\t%.6f\t%.6f\t%.6f\t%.6f" [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min]]

# Port budgets count from the register's late arrival for the latest data and from its early arrival for the
# earliest, so the late one goes with every -max delay and the early one with every -min delay.
set arrivals {}
dict for {clock words} $::handoff::references {
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "the budget reference of $clock names no register: $words"
    }
    set pin [lindex $words $at+1]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "no clock arrival at the reference register of $clock"
    }
    set mean [mean_clock_arrival $clock]
    dict set arrivals $clock [dict create pin [get_full_name $pin] max $late min $early mean $mean]
    puts $facts [format "reference\t%s\t%s\t%.6f\t%.6f\t%.6f" $clock [get_full_name $pin] $late $early $mean]
}

# STAND-ALONE SDC
# The committed files are read again in a safe interpreter whose SDC commands only write themselves out, with
# every variable, expression and budget reference resolved to numbers. Comments are copied as they stand.
namespace eval ::handoff {
    variable output {}
    variable pending {}
    variable group ""
    variable root [pwd]
}

proc ::handoff::number {value} {
    if {![string is double -strict $value] || [string is integer -strict $value]} {
        return $value
    }
    set text [format %.6f $value]
    set text [string trimright [string trimright $text 0] .]
    return [expr {$text in {"" "-0"} ? 0 : $text}]
}

proc ::handoff::word {value} {
    if {[regexp {^\[.*\]$} $value]} {
        return $value
    }
    set value [number $value]
    if {[regexp {^[-A-Za-z0-9_.*/]+$} $value]} {
        return $value
    }
    return "{$value}"
}

proc ::handoff::query {command args} {
    set words [list $command]
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set arg [lindex $args $i]
        if {$arg in {-quiet -hierarchical -nocase -regexp -no_clocks}} {
            lappend words $arg
        } elseif {$arg in {-filter -of_objects}} {
            incr i
            lappend words $arg [word [lindex $args $i]]
        } elseif {[string match -* $arg]} {
            error "$command: option $arg is not written out"
        } else {
            lappend patterns {*}$arg
        }
    }
    if {[llength $patterns] == 1 && [regexp {^[A-Za-z0-9_*/.]+$} [lindex $patterns 0]]} {
        lappend words [lindex $patterns 0]
    } elseif {[llength $patterns]} {
        lappend words "{[join $patterns { }]}"
    }
    return "\[[join $words { }]\]"
}

proc ::handoff::record {command args} {
    variable pending
    lappend pending [join [concat [list $command] [lmap arg $args {word $arg}]] " "]
    return ""
}

proc ::handoff::mean_arrival {clock} {
    variable pending
    global arrivals
    if {![dict exists $arrivals $clock]} {
        error "no budget reference was measured for $clock"
    }
    set reference [dict get $arrivals $clock]
    lappend pending [format "# %s budgets count from %s, the register nearest the mean arrival (%.4f ns):" \
        $clock [dict get $reference pin] [dict get $reference mean]]
    lappend pending [format "# %.4f ns late and %.4f ns early at this corner." \
        [dict get $reference max] [dict get $reference min]]
    return [list -clock $clock -mean_arrival $clock]
}

proc ::handoff::port_delay {command args} {
    variable pending
    variable group
    global arrivals facts level mode
    set clock ""
    set reference ""
    set sides {}
    set flags {}
    set values {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set arg [lindex $args $i]
        switch -- $arg {
            -clock { set clock [lindex $args [incr i]] }
            -mean_arrival { set reference [lindex $args [incr i]] }
            -max - -min { lappend sides [string range $arg 1 end] }
            -add_delay { lappend flags $arg }
            default {
                if {[string match -* $arg] && ![string is double -strict $arg]} {
                    error "$command: option $arg is not written out"
                }
                lappend values $arg
            }
        }
    }
    if {[llength $values] != 2} {
        error "$command expects a delay and its ports: $args"
    }
    lassign $values delay ports
    if {![llength $sides]} {
        set sides {max min}
    }
    set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
    foreach side $sides {
        set value $delay
        if {$reference ne ""} {
            set arrival [dict get $arrivals $reference $side]
            set value [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
        }
        set words [list $command]
        if {$clock ne ""} {
            lappend words -clock $clock
        }
        lappend words -$side [number $value] {*}$flags $ports
        lappend pending [join $words " "]
        puts $facts [format "budget\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s" $level $mode $group $clock $direction $side \
            [number $delay] [expr {$reference ne "" ? "mean" : "edge"}] $ports]
    }
    return ""
}

# Reads one SDC file command by command, so that each command's output takes its place among the comments.
proc ::handoff::translate {file} {
    variable output
    variable pending
    variable group
    variable helper
    variable root
    variable reader
    if {$file eq $helper} {
        return ""
    }
    if {[file pathtype $file] ne "relative" || ![file exists $root/$file]} {
        error "the SDC sources $file, which is no file of the project"
    }
    set in [open $root/$file]
    set lines [split [read $in] "\n"]
    close $in
    set command ""
    foreach line $lines {
        if {$command eq ""} {
            set bare [string trim $line]
            if {$bare eq ""} {
                if {[llength $output] && [lindex $output end] ne ""} {
                    lappend output ""
                }
                continue
            }
            if {[string index $bare 0] eq "#"} {
                if {[regexp {^# [A-Z0-9_ ,-]+$} $bare]} {
                    set group [string tolower [string range $bare 2 end]]
                }
                lappend output $line
                continue
            }
        }
        append command $line "\n"
        if {![info complete $command]} {
            continue
        }
        set comment ""
        if {[regexp {^(.*?);\s*#\s*(.*)\n$} $command -> body text] && [info complete $body]} {
            set command $body
            set comment $text
        }
        set pending {}
        $reader eval $command
        foreach text $pending {
            if {$comment ne "" && ![string match "#*" $text]} {
                append text " ;# " $comment
                set comment ""
            }
            lappend output $text
        }
        set command ""
    }
    if {$command ne ""} {
        error "$file ends inside a command"
    }
    set pending {}
    return ""
}

set ::handoff::reader [interp create -safe]
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
                 set_propagated_clock set_timing_derate set_driving_cell set_load set_input_transition
                 set_case_analysis set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups
                 set_disable_timing set_max_transition set_max_capacitance set_max_fanout group_path} {
    $::handoff::reader alias $command ::handoff::record $command
}
foreach command {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks} {
    $::handoff::reader alias $command ::handoff::query $command
}
foreach command {set_input_delay set_output_delay} {
    $::handoff::reader alias $command ::handoff::port_delay $command
}
$::handoff::reader alias at_mean_arrival ::handoff::mean_arrival
$::handoff::reader alias source ::handoff::translate

::handoff::translate $sdc
if {[lindex $::handoff::output end] ne ""} {
    lappend ::handoff::output ""
}
lappend ::handoff::output "# CLOCK TREE" "# The layout's clock tree is built, so every clock is timed as propagated." \
    "set_propagated_clock \[all_clocks\]"

set out [open $out_sdc w]
puts $out "# Written by scripts/handoff_sdc.tcl from $sdc at $commit, for the $corner corner with [file tail $spef]."
puts $out "# Every port delay counts from one register's clock arrival at this corner, written out as a number."
puts $out ""
puts $out [join $::handoff::output "\n"]
close $out
close $facts
puts "HAND-OFF SDC $level $mode $corner: [llength $::handoff::output] lines written to $out_sdc"
