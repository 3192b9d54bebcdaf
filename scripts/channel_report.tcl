source flow/lib/platform.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set check [dict get {slow setup fast hold} $corner]
set rc [dict get {slow max fast min} $corner]
set macros {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set parts {u_part0 u_part1 u_part2 u_part3}
set part_spef $::env(RC_DIR)/pfb_part_$rc.spef
set top_spef $::env(RC_DIR)/pfb_top_$rc.spef
foreach file [list $::env(PART_NETLIST) $::env(TOP_NETLIST) $part_spef $top_spef constraints/pfb_top_$mode.sdc] {
    if {![file exists $file]} {
        error "missing input $file"
    }
}

# FLAT DESIGN
# Both levels linked flat with their own parasitics, read as the flat timing check reads them, so a net
# that joins two partitions is timed from the register inside one to the register inside the other.
read_corners $macros {} [list $corner]
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pfb_top

proc read_parasitics {} {
    global parts part_spef top_spef
    foreach part $parts {
        read_spef -path $part $part_spef
    }
    read_spef $top_spef
}
read_parasitics

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which the SDC takes from the annotated tree, so the
# parasitics come first, and again after it for the loads that it sets.
set ::clock_tree_built 1
read_sdc constraints/pfb_top_$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics

# SLACK BY NET
# The worst slack over a net's pins is that of the worst path through the net. A net on which no path is
# constrained in this mode is written as INF, never left out. Ports carry no slack of their own here, and
# the pin that they drive or that drives them stands for them.
set property [dict get {setup slack_max hold slack_min} $check]
set out [open $::env(OUT_FILE) w]
puts $out "# $mode $corner $check"
set count 0
foreach net [get_nets *] {
    set worst ""
    foreach pin [get_pins -quiet -of_objects $net] {
        set slack [get_property $pin $property]
        if {$slack eq "INF"} continue
        # A partition pin that no path passes, such as an unused output, has no slack of its own.
        if {$slack eq "" && [$pin is_hierarchical]} continue
        if {![string is double -strict $slack]} {
            error "no $check slack at [get_full_name $pin]: $slack"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        set worst INF
    }
    puts $out "[get_full_name $net]\t$worst"
    incr count
}
close $out
if {$count == 0} {
    error "no net in the top"
}

# WORST PATHS
# The five worst paths of the whole design with distinct endpoints, then the five worst that leave or enter
# the top's own logic with distinct startpoints, since one register often heads many of the worst paths and
# paths inside one partition belong to the partition's own closure.
set delay [dict get {setup max hold min} $check]
set path_ends [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $path_ends]} {
    error "no $check path found"
}
set overall {}
set top {}
set top_starts {}
foreach path_end $path_ends {
    with_output_to_variable text {sta::report_path_end $path_end}
    if {![regexp -line {^Startpoint: (\S+)} $text -> start] || ![regexp -line {^Endpoint: (\S+)} $text -> end]} {
        error "no start or end point in the report of a $check path"
    }
    set slack [format %.3f [sta::time_sta_ui [$path_end slack]]]
    set line [format "%8s  %-9s %s -> %s" $slack [$path_end check_role] $start $end]
    if {[llength $overall] < 5} {
        lappend overall [list $line $text]
    }
    set inside [expr {[regexp {^(u_part\d+)/} $start -> start_part] && [regexp {^(u_part\d+)/} $end -> end_part]
                      && $start_part eq $end_part}]
    if {!$inside && [llength $top] < 5 && ![dict exists $top_starts $start]} {
        lappend top [list $line $text]
        dict set top_starts $start 1
    }
    if {[llength $overall] == 5 && [llength $top] == 5} break
}
set out [open $::env(PATHS_FILE) w]
set titles [list "worst $check paths" "worst $check paths to or from the top's own logic, one for each startpoint"]
foreach title $titles paths [list $overall $top] {
    puts $out "# $mode $corner, $title"
    foreach path $paths {
        puts $out [lindex $path 0]
    }
    puts $out ""
}
foreach path [concat $overall $top] {
    puts $out [lindex $path 1]
}
close $out
puts "CHANNEL SLACK $mode $corner: $check slack of $count nets written to $::env(OUT_FILE), paths to $::env(PATHS_FILE)"
