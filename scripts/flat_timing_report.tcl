set keys {setup_wns setup_tns hold_wns hold_tns}
set corners {slow fast}
set misses {}

proc cannot_run {text} {
    puts "FLAT TIMING CANNOT RUN: $text"
    exit 1
}

proc miss {grade text} {
    global misses
    puts "MISS: $text"
    dict incr misses $grade
}

# The functional mode of a grade is func at 140 MHz and funcGRADE otherwise. Shift belongs to every grade.
proc grade_of {mode} {
    if {$mode eq "func"} {
        return 140
    }
    if {[regexp {^func(\d+)$} $mode -> grade]} {
        return $grade
    }
    if {$mode eq "shift"} {
        return ""
    }
    cannot_run "mode $mode belongs to no grade"
}

proc grade_mode {grade} {
    expr {$grade == 140 ? "func" : "func$grade"}
}

# Figures of the 140 MHz grade keep their release 2 names, the others carry their grade.
proc figure_name {name grade} {
    if {$grade == 140} {
        return ${name}_ns
    }
    return ${name}_${grade}_ns
}

set grades {}
if {[lindex $argv 0] eq "-grades"} {
    set grades [lindex $argv 1]
    set argv [lrange $argv 2 end]
}
if {![llength $grades]} {
    cannot_run "no grades given"
}
if {![llength $argv]} {
    cannot_run "no session summaries given"
}

# SUMMARIES
set runs {}
foreach summary $argv {
    if {![file exists $summary]} {
        cannot_run "no summary $summary"
    }
    set in [open $summary]
    set lines [split [string trim [read $in]] "\n"]
    close $in
    set figures {}
    foreach line $lines {
        if {[regexp {^(mode|corner) (\w+)$} $line -> key value]} {
            dict set figures $key $value
        } elseif {[regexp {^(clk_period|setup_wns|setup_tns|hold_wns|hold_tns) (-?[0-9.]+)$} $line -> key value]} {
            dict set figures $key $value
        } else {
            cannot_run "$summary: unparsed line '$line'"
        }
    }
    foreach key [concat mode corner clk_period $keys] {
        if {![dict exists $figures $key]} {
            cannot_run "$summary has no $key"
        }
    }
    set run [list [dict get $figures mode] [dict get $figures corner]]
    if {[dict exists $runs $run]} {
        cannot_run "two summaries of [join $run] ($summary)"
    }
    set grade [grade_of [dict get $figures mode]]
    if {$grade ne "" && $grade ni $grades} {
        cannot_run "$summary is of the $grade MHz grade, which was not asked for"
    }
    dict set runs $run $figures
}

# Each grade is judged on its functional mode and on shift, both at slow and fast.
foreach grade $grades {
    foreach mode [list [grade_mode $grade] shift] {
        foreach corner $corners {
            if {![dict exists $runs [list $mode $corner]]} {
                cannot_run "no $mode $corner session for the $grade MHz grade"
            }
        }
    }
}

# SLACK BY GRADE, MODE AND CORNER
foreach grade $grades {
    set mode [grade_mode $grade]
    set periods [lsort -unique [lmap corner $corners {dict get $runs [list $mode $corner] clk_period}]]
    if {[llength $periods] != 1} {
        cannot_run "the $mode sessions time clk at [join $periods { and }] ns"
    }
    dict set misses $grade 0
    puts [format "%d MHz grade (clk %.3f ns in %s)" $grade [lindex $periods 0] $mode]
    puts [format "%-8s %-6s %8s %10s %10s %10s %10s" mode corner clk setup_wns setup_tns hold_wns hold_tns]
    set worst_setup ""
    set worst_hold ""
    foreach run [list {*}[lmap corner $corners {list $mode $corner}] {*}[lmap corner $corners {list shift $corner}]] {
        set figures [dict get $runs $run]
        puts [format "%-8s %-6s %8.3f %10.3f %10.3f %10.3f %10.3f" {*}$run [dict get $figures clk_period] \
            {*}[lmap key $keys {dict get $figures $key}]]
        foreach key $keys {
            if {[dict get $figures $key] < 0} {
                miss $grade "$grade MHz: $key is [dict get $figures $key] ns in [join $run { at }]"
            }
        }
        set setup [dict get $figures setup_wns]
        set hold [dict get $figures hold_wns]
        if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
        if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
    }
    puts "[figure_name flat_setup_slack $grade] $worst_setup"
    puts "[figure_name flat_hold_slack $grade] $worst_hold"
    if {[dict get $misses $grade]} {
        puts "FLAT TIMING $grade MHz FAILED: [dict get $misses $grade] misses"
    } else {
        puts "FLAT TIMING $grade MHz PASSED"
    }
    puts ""
}

set failed [lmap grade $grades {expr {[dict get $misses $grade] ? $grade : [continue]}}]
if {[llength $failed]} {
    puts "FLAT TIMING FAILED at [join $failed { and }] MHz"
    exit 1
}
puts "FLAT TIMING PASSED: [join $grades { and }] MHz"
