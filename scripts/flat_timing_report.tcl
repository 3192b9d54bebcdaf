set keys {setup_wns setup_tns hold_wns hold_tns}
set misses 0

proc cannot_run {text} {
    puts "FLAT TIMING CANNOT RUN: $text"
    exit 1
}

proc miss {text} {
    global misses
    puts "MISS: $text"
    incr misses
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
        } elseif {[regexp {^(setup_wns|setup_tns|hold_wns|hold_tns) (-?[0-9.]+)$} $line -> key value]} {
            dict set figures $key $value
        } else {
            cannot_run "$summary: unparsed line '$line'"
        }
    }
    foreach key [concat mode corner $keys] {
        if {![dict exists $figures $key]} {
            cannot_run "$summary has no $key"
        }
    }
    lappend runs $figures
}

# SLACK BY MODE AND CORNER
puts [format "%-6s %-6s %10s %10s %10s %10s" mode corner setup_wns setup_tns hold_wns hold_tns]
set worst_setup ""
set worst_hold ""
foreach run $runs {
    set mode [dict get $run mode]
    set corner [dict get $run corner]
    puts [format "%-6s %-6s %10.3f %10.3f %10.3f %10.3f" $mode $corner \
        {*}[lmap key $keys {dict get $run $key}]]
    foreach key $keys {
        if {[dict get $run $key] < 0} {
            miss "$key is [dict get $run $key] ns in $mode at $corner"
        }
    }
    set setup [dict get $run setup_wns]
    set hold [dict get $run hold_wns]
    if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
}

puts ""
puts "flat_setup_slack_ns $worst_setup"
puts "flat_hold_slack_ns $worst_hold"
if {$misses} {
    puts "FLAT TIMING FAILED: $misses misses"
    exit 1
}
puts "FLAT TIMING PASSED"
