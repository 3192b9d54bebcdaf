set limit_pct 3.0                       ;# per rail, top and partition together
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

if {[llength $argv] != 2} {
    cannot_run "give the partition's and the top's result folders"
}
lassign $argv part_dir top_dir

proc read_power {dir} {
    set file $dir/power.txt
    if {![file exists $file]} {
        cannot_run "no $file"
    }
    set in [open $file]
    set figures {}
    foreach line [split [string trim [read $in]] "\n"] {
        if {[regexp {^(power_w|supply_v) ([0-9.eE+-]+)$} $line -> key value]} {
            dict set figures $key $value
        } elseif {[regexp {^activity (.+)$} $line -> value]} {
            dict set figures activity $value
        } else {
            cannot_run "$file: unparsed line '$line'"
        }
    }
    close $in
    foreach key {power_w supply_v activity} {
        if {![dict exists $figures $key]} {
            cannot_run "$file has no $key"
        }
    }
    return $figures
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

set part_power [read_power $part_dir]
set top_power [read_power $top_dir]
set supply [dict get $top_power supply_v]
puts [format "power: partition %.1f mW each, top with four partitions %.1f mW (activity %s)" \
    [expr {1000 * [dict get $part_power power_w]}] [expr {1000 * [dict get $top_power power_w]}] \
    [dict get $top_power activity]]

# RAILS
# A partition cell sees the top's drop at that partition's pins plus the partition's own. A cell of the top
# sees the top's drop alone.
set combined_pct 0.0
foreach net {VDD VSS} {
    set part_drops [read_drops $part_dir $net $supply]
    set top_drops [read_drops $top_dir $net $supply]
    lassign [worst $part_drops] part_worst part_where
    set parts [lsort [lsearch -all -inline -regexp [dict keys $top_drops] {^u_part[0-9]+$}]]
    if {[llength $parts] != 4} {
        cannot_run "$top_dir/$net.csv has [llength $parts] partition instances, not 4"
    }
    set own [dict filter $top_drops script {instance drop} {expr {$instance ni $parts}}]
    lassign [worst $own] top_worst top_where

    puts ""
    puts [format "%s: partition's own worst %.2f mV at %s" $net [expr {1000 * $part_worst}] $part_where]
    puts [format "%s: top's own worst %.2f mV (%.2f%%) at %s" $net [expr {1000 * $top_worst}] \
        [expr {100 * $top_worst / $supply}] $top_where]
    foreach part $parts {
        set at_pins [dict get $top_drops $part]
        set total [expr {$at_pins + $part_worst}]
        set pct [expr {100 * $total / $supply}]
        puts [format "%s: %s pins %.2f mV + partition %.2f mV = %.2f mV (%.2f%%)" $net $part \
            [expr {1000 * $at_pins}] [expr {1000 * $part_worst}] [expr {1000 * $total}] $pct]
        set combined_pct [expr {max($combined_pct, $pct)}]
        if {$pct > $limit_pct} {
            miss [format "%s drop to the cells of %s is %.2f%%, over %.1f%%" $net $part $pct $limit_pct]
        }
    }
    set top_pct [expr {100 * $top_worst / $supply}]
    set combined_pct [expr {max($combined_pct, $top_pct)}]
    if {$top_pct > $limit_pct} {
        miss [format "%s drop to the top's own cells is %.2f%% at %s, over %.1f%%" $net $top_pct $top_where $limit_pct]
    }
}

puts ""
puts [format "ir_drop_combined_pct %.3f" $combined_pct]
if {$misses} {
    puts "IR DROP FAILED: $misses misses"
    exit 1
}
puts "IR DROP PASSED"
