source flow/lib/platform.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set rc [dict get {slow max fast min} $corner]
set out_dir $::env(OUT_DIR)
set macros {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set parts {u_part0 u_part1 u_part2 u_part3}
set part_spef $::env(RC_DIR)/pfb_part_$rc.spef
set top_spef $::env(RC_DIR)/pfb_top_$rc.spef
foreach file [list $::env(PART_NETLIST) $::env(TOP_NETLIST) $part_spef $top_spef] {
    if {![file exists $file]} {
        error "missing input $file"
    }
}
file mkdir $out_dir

# NETLISTS
# The partition's routed netlist defines the module that the top instantiates four times, so the design is
# linked flat from both levels, with one corner in the session.
read_corners $macros {} [list $corner]
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pfb_top

# PARASITICS
proc read_parasitics {} {
    global parts part_spef top_spef
    foreach part $parts {
        read_spef -path $part $part_spef
    }
    read_spef $top_spef
}
read_parasitics

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which the SDC reads from the annotated tree, so the
# parasitics come first. They are read again after it, because a load that the SDC sets is otherwise timed
# without them.
set ::clock_tree_built 1
read_sdc constraints/pfb_top_$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics

# A driver without parasitics, wholly or in part, would be timed with too little wire. Outputs that drive
# nothing are the only ones allowed.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set out [open $out_dir/annotation.txt w]
puts $out $annotation
close $out
set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation]
if {[llength $counts] != 4} {
    error "no driver counts in the annotation report"
}
set unannotated [expr {[lindex $counts 1] + [lindex $counts 3]}]
set listed 0
set bare {}
foreach line [split $annotation "\n"] {
    if {![string match " *" $line]} continue
    incr listed
    set pin [get_pins -quiet [string trim $line]]
    if {![llength $pin]} {
        error "unparsed line in the annotation report: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend bare [get_full_name $pin]
    }
}
if {$listed != $unannotated} {
    error "the annotation report lists $listed of $unannotated unannotated drivers"
}
if {[llength $bare]} {
    error "[llength $bare] loaded drivers have no parasitics, such as [lindex $bare 0]"
}

# SLACK
set out [open $out_dir/summary.txt w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out [format "setup_wns %.4f" [worst_slack -max]]
puts $out [format "setup_tns %.4f" [total_negative_slack -max]]
puts $out [format "hold_wns %.4f" [worst_slack -min]]
puts $out [format "hold_tns %.4f" [total_negative_slack -min]]

# BOUNDARY PATHS
# Every path through a data pin of each partition instance, into it and out of it, gives that instance's
# worst slack, so one budget set is seen in each of the four placed contexts. The clock pins carry no data.
proc worst_through {pins delay} {
    set worst ""
    foreach path_end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

foreach part $parts {
    foreach direction {input output} {
        set pins [get_pins $part/* -filter "direction == $direction"]
        set pins [lmap pin $pins {expr {[get_name $pin] in {clk ring_clk} ? [continue] : $pin}}]
        foreach {check delay} {setup max hold min} {
            set worst [worst_through $pins $delay]
            puts $out [format "boundary %s %s %s %s" $part $direction $check \
                [expr {$worst eq "" ? "none" : [format %.4f $worst]}]]
        }
    }
}
close $out

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $out_dir/paths.rpt

# CLOCK SINKS
# The arrival of the active edge at every register and SRAM clock pin of both levels, early and late, from
# the clock's own edge. Clock gates are no sinks, and the SRAMs' BIST clock pins are tied off.
set out [open $out_dir/clock_sinks.tsv w]
set sinks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [lmap time [$clock waveform] {sta::time_sta_ui $time}] rise fall
    foreach {edge time} [list rise $rise fall $fall] {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set early [get_property $pin arrival_min_$edge]
            set late [get_property $pin arrival_max_$edge]
            if {$early eq "" || $late eq ""} {
                error "no $edge arrival of $name at [get_full_name $pin]"
            }
            dict set sinks [get_full_name $pin] 1
            puts $out [format "%s\t%s\t%.4f\t%.4f" $name [get_full_name $pin] [expr {$early - $time}] [expr {$late - $time}]]
        }
    }
}
close $out
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {![llength $srams]} {
    error "no SRAM found in the flat design"
}
foreach sram $srams {
    foreach pin [get_pins -of_objects $sram] {
        if {[get_name $pin] ni {A_CLK B_CLK}} continue
        if {![dict exists $sinks [get_full_name $pin]]} {
            error "SRAM clock pin [get_full_name $pin] is not among the clock sinks"
        }
    }
}
puts "FLAT TIMING $mode $corner: [dict size $sinks] clock sinks, [llength $srams] SRAMs, written to $out_dir"
