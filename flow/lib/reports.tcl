# STAGE REPORTS
proc design_figures {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    return [dict create cells $cells cell_area [format %.0f $cell_area] macro_area [format %.0f $macro_area] \
        core_area [format %.0f $core_area] utilization [format %.2f $utilization]]
}

# Timing is left out before placement, where cells have no place to estimate wires from.
proc report_stage {stage {timing 1} {more {}}} {
    global reports_dir
    file mkdir $reports_dir
    set report $reports_dir/$stage.rpt
    set figures [dict merge [design_figures] $more]
    if {$timing} {
        dict set figures setup_wns [format %.3f [worst_slack -max -corner slow]]
        dict set figures setup_tns [format %.3f [total_negative_slack -max -corner slow]]
        dict set figures hold_wns [format %.3f [worst_slack -min -corner fast]]
    }

    set out [open $report w]
    dict for {name value} $figures {
        puts $out [format "%-12s %s" $name $value]
    }
    close $out
    report_cell_usage -file $reports_dir/$stage.cells
    set out [open $reports_dir/$stage.figures w]
    puts $out $figures
    close $out
    puts "STAGE $stage $figures"
    if {!$timing} {
        return
    }
    report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded >> $report
    report_checks -path_delay min -corner fast -group_path_count 5 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# CONSTRAINT GAPS
# An endpoint that no constraint times, a clock pin with no clock or a port without a delay stops the flow.
proc check_constraints {stage} {
    global reports_dir
    file mkdir $reports_dir
    set report $reports_dir/$stage.check_setup
    check_setup -verbose > $report
    set in [open $report]
    set gaps {}
    foreach line [split [read $in] "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Warning:*" $name]} continue
        lappend gaps $name
    }
    close $in
    if {[llength $gaps]} {
        error "constraints leave gaps at [llength $gaps] objects, such as [lindex $gaps 0]; see $report"
    }
}

# CLOCK TREE
# Latency at every register and macro clock pin, the partitions' own trees included, and skew, by corner.
proc report_clock_tree {stage} {
    global reports_dir
    set out [open $reports_dir/$stage.clock w]
    foreach corner {slow fast} {
        with_output_to_variable latency {report_clock_latency -include_internal_latency -corner $corner}
        with_output_to_variable skew {report_clock_skew -include_internal_latency -corner $corner}
        puts $out "$corner corner\n$latency\n$skew"
        puts "CLOCK $stage $corner\n$latency"
    }
    close $out
}
