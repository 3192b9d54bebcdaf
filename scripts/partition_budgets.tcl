set share 0.5                           ;# of the pin's clock period, outside the partition
set parts {u_part0 u_part1 u_part2 u_part3}
set groups {clocks {clk inputs} {clk outputs} {ring inputs} {ring outputs} resets scan}
set items {late early transition load}
set units {late ns early ns transition ns load fF}

proc cannot_run {text} {
    puts "PARTITION BUDGETS CANNOT RUN: $text"
    exit 1
}

proc number {table value} {
    if {![string is double -strict $value]} {
        cannot_run "$table: '$value' is no number"
    }
    return $value
}

proc group_of {name direction clock} {
    if {$name in {clk ring_clk}} {
        return clocks
    }
    if {$name in {rst_n ring_rst_n}} {
        return resets
    }
    if {[string match scan_* $name]} {
        return scan
    }
    if {$clock ni {clk ring_clk}} {
        cannot_run "$name is on $clock, which no pin group has"
    }
    return "[dict get {clk clk ring_clk ring} $clock] ${direction}s"
}

set pin_file ""
if {[lindex $argv 0] eq "-pins"} {
    set pin_file [lindex $argv 1]
    set argv [lrange $argv 2 end]
}
if {![llength $argv]} {
    cannot_run "no pin tables given"
}

# TABLES
# One table for each mode and corner of the flat run, every pin of each partition instance with the figures
# that its budget is judged on.
set runs {}
foreach table $argv {
    if {![file exists $table]} {
        cannot_run "no table $table"
    }
    set in [open $table]
    set lines [split [string trim [read $in] "\n"] "\n"]
    close $in
    set run {}
    set periods {}
    set means {}
    set alone {}
    set pins {}
    foreach line $lines {
        set fields [split $line "\t"]
        set kind [lindex $fields 0]
        set counts {run 3 period 3 alone 3 mean 5 clock 9 input 9 output 17}
        if {![dict exists $counts $kind] || [llength $fields] != [dict get $counts $kind]} {
            cannot_run "$table: unparsed line '$line'"
        }
        switch $kind {
            run {
                set run [join [lrange $fields 1 2]]
            }
            period {
                dict set periods [lindex $fields 1] [number $table [lindex $fields 2]]
            }
            alone {
                dict set alone [lindex $fields 1] [number $table [lindex $fields 2]]
            }
            mean {
                lassign $fields - place clock mean registers
                if {[number $table $registers] < 1} {
                    cannot_run "$table: no register of $clock in $place"
                }
                dict set means $place $clock [number $table $mean]
            }
            default {
                lassign $fields - part name
                if {$part ni $parts} {
                    cannot_run "$table: unknown instance $part"
                }
                if {[dict exists $pins $part $name]} {
                    cannot_run "$table: $part/$name twice"
                }
                dict set pins $part $name $fields
            }
        }
    }
    if {$run eq ""} {
        cannot_run "$table names no mode and corner"
    }
    if {[lsearch -exact [lmap done $runs {dict get $done name}] $run] >= 0} {
        cannot_run "$table repeats the $run session"
    }
    foreach part $parts {
        if {![dict exists $pins $part]} {
            cannot_run "$table has no pin of $part"
        }
        if {[lsort [dict keys [dict get $pins $part]]] ne [lsort [dict keys [dict get $pins [lindex $parts 0]]]]} {
            cannot_run "$table: $part has other pins than [lindex $parts 0]"
        }
        foreach clock {clk ring_clk} {
            if {![dict exists $pins $part $clock]} {
                cannot_run "$table has no $clock pin of $part"
            }
            if {![dict exists $means $part $clock] || ![dict exists $means rest $clock]} {
                cannot_run "$table has no mean arrival of $clock in $part and the top"
            }
            if {![dict exists $periods $clock] || ![dict exists $alone $clock]} {
                cannot_run "$table has no period or partition mean of $clock"
            }
        }
    }
    lappend runs [dict create name $run table $table periods $periods means $means alone $alone pins $pins]
}

# GRADE
# One budget set is judged per grade: its functional mode (func at 140 MHz, funcGRADE otherwise) and shift,
# each at slow and fast.
set modes [lsort -unique [lmap run $runs {lindex [dict get $run name] 0}]]
set functional [lsearch -all -inline -not -exact $modes shift]
if {[llength $functional] != 1 || ![regexp {^func(\d*)$} $functional -> grade]} {
    cannot_run "the tables hold the functional modes {$functional}, not the one of a single grade"
}
if {$grade eq ""} {
    set grade 140
}
foreach mode [list $functional shift] {
    foreach corner {slow fast} {
        if {[lsearch -exact [lmap run $runs {dict get $run name}] "$mode $corner"] < 0} {
            cannot_run "no $mode $corner table for the $grade MHz grade"
        }
    }
}
set periods [lsort -unique [lmap run $runs {
    expr {[lindex [dict get $run name] 0] eq $functional ? [dict get $run periods clk] : [continue]}
}]]
if {[llength $periods] != 1} {
    cannot_run "the $functional tables time clk at [join $periods { and }] ns"
}
set clk_period [lindex $periods 0]

# MARGINS
# Each item gives the pin's figure and its limit, and the margin is how far the figure lies inside it. The
# late and early figures count from the mean clock arrival at the instance's own registers. An output's
# figures are its outside path to the capturing register, with that register's setup or hold and its clock
# arrival against the same mean.
set checks {}
set quiet {}
set arrivals {}
foreach run $runs {
    set name [dict get $run name]
    foreach part $parts {
        dict for {pin fields} [dict get $run pins $part] {
            set kind [lindex $fields 0]
            set figures {}
            if {$kind eq "clock"} {
                lassign $fields - - - early late alone_early alone_late slew alone_slew
                foreach value [lrange $fields 3 end] {
                    number [dict get $run table] $value
                }
                set mean [dict get $run means $part $pin]
                set inside [expr {$mean - ($early + $late) / 2}]
                set alone_inside [expr {[dict get $run alone $pin] - ($alone_early + $alone_late) / 2}]
                lappend arrivals [list $name $part $pin [expr {($early + $late) / 2}] $mean $inside $alone_inside \
                    [dict get $run means rest $pin]]
                dict set figures transition [list $slew $alone_slew]
                dict set checks $name $part clocks $pin $figures
                continue
            }

            set clock [lindex $fields 3]
            if {![dict exists $run periods $clock]} {
                cannot_run "[dict get $run table]: $part/$pin is on unknown clock $clock"
            }
            set budget [expr {$share * [dict get $run periods $clock]}]
            set mean [dict get $run means $part $clock]
            set note [lindex $fields end]
            if {$kind eq "input"} {
                lassign $fields - - - - latest earliest slew alone_slew
                set group [group_of $pin input $clock]
                if {$latest ne "none" && $earliest ne "none"} {
                    dict set figures late [list [expr {[number [dict get $run table] $latest] - $mean}] $budget]
                    dict set figures early [list [expr {[number [dict get $run table] $earliest] - $mean}] 0.0]
                }
                set timed [list $latest $earliest]
            } else {
                lassign $fields - - - - outside_max setup capture_early - outside_min hold capture_late - slew alone_slew load alone_load
                set group [group_of $pin output $clock]
                set timed [list $outside_max $setup $capture_early $outside_min $hold $capture_late]
                if {"none" ni $timed} {
                    foreach value $timed {
                        number [dict get $run table] $value
                    }
                    dict set figures late [list [expr {$outside_max + $setup - ($capture_early - $mean)}] $budget]
                    dict set figures early [list [expr {$outside_min - $hold - ($capture_late - $mean)}] 0.0]
                }
                dict set figures load [list [number [dict get $run table] $load] [number [dict get $run table] $alone_load]]
            }

            # A pin that a mode holds constant is not timed there. One that drives nothing outside has no outside
            # path. Any other pin without its timing figures is unconstrained, and that is a miss.
            if {"none" in $timed} {
                if {[regexp {constant [01]} $note]} {
                    lappend quiet [list $name $part $pin $note]
                    dict unset figures load
                    dict set checks $name $part $group $pin $figures
                    continue
                }
                if {[string match "*drives nothing*" $note]} {
                    lappend quiet [list $name $part $pin $note]
                } else {
                    dict set figures unconstrained [list 1 0]
                }
            }
            dict set figures transition [list [number [dict get $run table] $slew] [number [dict get $run table] $alone_slew]]
            dict set checks $name $part $group $pin $figures
        }
    }
}

# The early figures are lower bounds, the rest upper bounds.
proc margin {item figure limit} {
    expr {$item eq "early" ? $figure - $limit : $limit - $figure}
}

# TABLE
# The worst margin of each item over the pins of one group, in ns, and in fF for the load.
proc cell {item value} {
    if {$value eq ""} {
        return -
    }
    format [expr {$item eq "load" ? "%.1f" : "%.3f"}] $value
}

puts [format "%d MHz grade (clk %.3f ns in %s)" $grade $clk_period $functional]
puts [format "%-12s %-8s %-12s %5s %8s %8s %11s %8s" run instance group pins late early transition load]
set worst {}
set details {}
set failing {}
foreach run $runs {
    set name [dict get $run name]
    foreach part $parts {
        foreach group $groups {
            if {![dict exists $checks $name $part $group]} continue
            set pins [dict get $checks $name $part $group]
            set row {}
            foreach item $items {
                set least ""
                set outside {}
                dict for {pin figures} $pins {
                    if {![dict exists $figures $item]} continue
                    lassign [dict get $figures $item] figure limit
                    set value [margin $item $figure $limit]
                    lappend details [list $name $part $group $pin $item $figure $limit $value]
                    if {$least eq "" || $value < [lindex $least 0]} {
                        set least [list $value $pin $figure $limit]
                    }
                    if {$value < 0} {
                        lappend outside $pin
                        dict set failing [list $name $part $pin] 1
                    }
                }
                lappend row [cell $item [lindex $least 0]]
                if {$least ne "" && (![dict exists $worst $part $group $item] || [lindex $least 0] < [dict get $worst $part $group $item])} {
                    dict set worst $part $group $item [lindex $least 0]
                }
                if {[llength $outside]} {
                    lassign $least value pin figure limit
                    set unit [dict get $units $item]
                    puts [format "MISS: %s %s %s %s: %d of %d pins outside, worst %s at %.3f %s against %.3f %s" $name $part \
                        $group $item [llength $outside] [dict size $pins] $pin $figure $unit $limit $unit]
                }
            }
            dict for {pin figures} $pins {
                if {[dict exists $figures unconstrained]} {
                    puts "MISS: $name $part/$pin has no timing figures and is not held constant"
                    dict set failing [list $name $part $pin] 1
                }
            }
            puts [format "%-12s %-8s %-12s %5d %8s %8s %11s %8s" $name $part $group [dict size $pins] {*}$row]
        }
    }
}

# WORST OVER ALL RUNS
puts ""
puts [format "%-8s %-12s %8s %8s %11s %8s" instance group late early transition load]
foreach part $parts {
    foreach group $groups {
        if {![dict exists $worst $part $group]} continue
        set row [lmap item $items {cell $item [expr {[dict exists $worst $part $group $item] ? [dict get $worst $part $group $item] : ""}]}]
        puts [format "%-8s %-12s %8s %8s %11s %8s" $part $group {*}$row]
    }
}

# CLOCK PINS
# The budgets count from the mean arrival at each instance's own registers. Its distance from the clock pin
# is the tree inside the partition, which its sign-off saw from its own pin.
puts ""
puts [format "%-12s %-8s %-9s %8s %10s %8s %8s %8s" run instance clock pin registers tree alone top]
foreach arrival $arrivals {
    puts [format "%-12s %-8s %-9s %8.3f %10.3f %8.3f %8.3f %8.3f" {*}$arrival]
}

if {[llength $quiet]} {
    puts ""
}
foreach pin $quiet {
    lassign $pin name part port note
    puts "NOT TIMED: $name $part/$port ($note)"
}

if {$pin_file ne ""} {
    set out [open $pin_file w]
    foreach detail $details {
        puts $out [join $detail \t]
    }
    close $out
}

puts ""
if {[dict size $failing]} {
    puts "PARTITION BUDGETS $grade MHz FAILED: [dict size $failing] pins outside their budgets over [llength $runs]\
        runs"
    exit 1
}
puts "PARTITION BUDGETS $grade MHz PASSED: every pin of the four instances over [llength $runs] runs"
