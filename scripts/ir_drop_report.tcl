set limit_pct 3.0                       ;# per rail, top and partition together
set share_pct 1.5                       ;# per rail, each level's part of the limit
set misses 0

proc cannot_run {text} {
    puts "IR DROP CANNOT RUN: $text"
    exit 1
}

proc miss {text} {
    global misses
    puts "MISS: $text"
    incr misses
}

set grade 140
if {[lindex $argv 0] eq "-grade"} {
    set grade [lindex $argv 1]
    set argv [lrange $argv 2 end]
}
if {[llength $argv] < 3} {
    cannot_run "give the partition's and the top's result folders and the partition copies"
}
set copies [lassign $argv part_dir top_dir]

proc read_power {dir} {
    set file $dir/power.txt
    if {![file exists $file]} {
        cannot_run "no $file"
    }
    set in [open $file]
    set figures {}
    foreach line [split [string trim [read $in]] "\n"] {
        if {[regexp {^(power_w|internal_w|switching_w|leakage_w|supply_v) ([0-9.eE+-]+)$} $line -> key value]} {
            dict set figures $key $value
        } elseif {[regexp {^instance_power (\S+)$} $line -> source]} {
            dict set figures instance_power $source
        } elseif {[regexp {^part_power_w (\S+) ([0-9.eE+-]+)$} $line -> copy value]} {
            dict set figures part_power_w $copy $value
        } elseif {[regexp {^feed (VDD|VSS) (.+)$} $line -> net feed]} {
            dict set figures feed $net $feed
        } else {
            cannot_run "$file: unparsed line '$line'"
        }
    }
    close $in
    foreach key {power_w internal_w switching_w leakage_w supply_v instance_power feed} {
        if {![dict exists $figures $key]} {
            cannot_run "$file has no $key"
        }
    }
    return $figures
}

proc mw {figures key} {
    return [format %.2f [expr {1000 * [dict get $figures $key]}]]
}

# Drop of every instance pin of one rail, in volts: below the supply on VDD, above ground on VSS.
proc read_drops {dir net supply} {
    set file $dir/$net.csv
    if {![file exists $file]} {
        cannot_run "no $file"
    }
    set in [open $file]
    set header [gets $in]
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        cannot_run "$file: unexpected header '$header'"
    }
    set drops {}
    while {[gets $in line] >= 0} {
        set fields [split $line ,]
        set voltage [lindex $fields end]
        if {[llength $fields] != 6 || ![string is double -strict $voltage]} {
            cannot_run "$file: unparsed line '$line'"
        }
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        set instance [lindex $fields 0]
        if {![dict exists $drops $instance] || $drop > [dict get $drops $instance]} {
            dict set drops $instance $drop
        }
    }
    close $in
    if {![dict size $drops]} {
        cannot_run "$file holds no pins"
    }
    return $drops
}

proc worst {drops} {
    set most -1.0
    set where ""
    dict for {instance drop} $drops {
        if {$drop > $most} {
            set most $drop
            set where $instance
        }
    }
    return [list $most $where]
}

proc pct {drop} {
    global supply
    return [expr {100.0 * $drop / $supply}]
}

# POWER
# Both levels take sign-off's power of each instance, and every partition copy the partition's.
set top_power [read_power $top_dir]
set part_power [read_power $part_dir]
set supply [dict get $top_power supply_v]
if {[dict get $part_power supply_v] != $supply} {
    cannot_run "$part_dir was taken at [dict get $part_power supply_v] V, the top at $supply V"
}
puts "$grade MHz grade"
puts [format "%-10s %10s %10s %10s %10s  %s" level "total mW" "internal" "switching" "leakage" "power of each instance"]
foreach {name figures} [list pfb_part $part_power pfb_top $top_power] {
    puts [format "%-10s %10s %10s %10s %10s  %s" $name [mw $figures power_w] [mw $figures internal_w] \
        [mw $figures switching_w] [mw $figures leakage_w] [dict get $figures instance_power]]
}
foreach copy $copies {
    if {![dict exists $top_power part_power_w $copy] ||
        [dict get $top_power part_power_w $copy] != [dict get $part_power power_w]} {
        cannot_run "the top did not draw the partition's power at $copy"
    }
}
if {[dict size [dict get $top_power part_power_w]] != [llength $copies]} {
    cannot_run "the top drew [dict size [dict get $top_power part_power_w]] partitions, not [llength $copies]"
}
set block_power [expr {[dict get $top_power power_w] + [llength $copies] * [dict get $part_power power_w]}]
lassign [dict get $top_power feed VDD] vdd_points sources
lassign [dict get $top_power feed VSS] vss_points
puts [format "block %.1f mW, the top fed at %s VDD and %s VSS points of %s" [expr {1000 * $block_power}] \
    $vdd_points $vss_points $sources]

# RAILS
# A partition cell sees the top's drop at that copy's pins plus the copy's own. A cell of the top sees the
# top's drop alone. Each level's share is its own worst, the top's at its cells and the partitions' pins.
set combined_pct 0.0
foreach net {VDD VSS} {
    set top_drops [read_drops $top_dir $net $supply]
    lassign [worst [read_drops $part_dir $net $supply]] inside inside_where
    set own [dict filter $top_drops script {instance drop} {expr {$instance ni $copies}}]
    lassign [worst $own] top_own top_where
    set top_share $top_own
    set part_share 0.0
    set rail [list $top_own "top's own cells ($top_where)"]

    puts ""
    puts [format "%-8s %-10s %10s %10s %10s %8s" $net where "top mV" "part mV" "total mV" "total %"]
    puts [format "%-8s %-10s %10.3f %10s %10.3f %8.3f" $net top [expr {1000 * $top_own}] - \
        [expr {1000 * $top_own}] [pct $top_own]]
    foreach copy $copies {
        if {![dict exists $top_drops $copy]} {
            cannot_run "$top_dir/$net.csv has no pins of $copy"
        }
        set at_pins [dict get $top_drops $copy]
        set total [expr {$at_pins + $inside}]
        puts [format "%-8s %-10s %10.3f %10.3f %10.3f %8.3f" $net $copy [expr {1000 * $at_pins}] \
            [expr {1000 * $inside}] [expr {1000 * $total}] [pct $total]]
        set top_share [expr {max($top_share, $at_pins)}]
        set part_share [expr {max($part_share, $inside)}]
        if {$total > [lindex $rail 0]} {
            set rail [list $total "$copy at $inside_where"]
        }
    }
    lassign $rail rail_worst rail_where
    puts [format "%s worst %.3f mV (%.3f%%) at %s; top's share %.3f%%, partition's %.3f%%" $net \
        [expr {1000 * $rail_worst}] [pct $rail_worst] $rail_where [pct $top_share] [pct $part_share]]
    set combined_pct [expr {max($combined_pct, [pct $rail_worst])}]

    if {[pct $rail_worst] > $limit_pct} {
        miss [format "%s drop %.3f%% at %s is over %.1f%%" $net [pct $rail_worst] $rail_where $limit_pct]
    }
    if {[pct $top_share] > $share_pct} {
        miss [format "%s drop in the top %.3f%% is over its share of %.1f%%" $net [pct $top_share] $share_pct]
    }
    if {[pct $part_share] > $share_pct} {
        miss [format "%s drop in the partition %.3f%% is over its share of %.1f%%" $net [pct $part_share] \
            $share_pct]
    }
}

# Figures of the 140 MHz grade keep their release 2 names, the others carry their grade.
puts ""
puts [format "ir_drop_combined%s_pct %.3f" [expr {$grade == 140 ? "" : "_$grade"}] $combined_pct]
if {$misses} {
    puts "IR DROP $grade MHz FAILED: $misses misses"
    exit 1
}
puts "IR DROP $grade MHz PASSED"
