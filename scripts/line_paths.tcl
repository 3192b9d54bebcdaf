source flow/lib/platform.tcl
set out_dir $::env(OUT_DIR)
set spef $::env(RC_DIR)/pfb_part_max.spef
foreach file [list $::env(PART_NETLIST) $spef] {
    if {![file exists $file]} {
        error "missing input $file"
    }
}
file mkdir $out_dir

# PARTITION AT THE SLOW CORNER
read_corners {RM_IHPSG13_2P_256x16_c2_bm_bist} {} [list slow]
read_verilog $::env(PART_NETLIST)
link_design pfb_part
set ::clock_tree_built 1
read_spef $spef
read_sdc constraints/pfb_part_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# LINE PATHS
# Three kinds of path for each addressed line: into its words (the butterfly's write side), out of its words
# and select register (the read tree), and, where the stage reads ahead, out of the read-ahead register.
proc cells_of {pattern} {
    set found {}
    foreach cell [get_cells -hierarchical *] {
        if {[regexp $pattern [string map {\\ {}} [get_full_name $cell]]]} {
            lappend found $cell
        }
    }
    return $found
}

proc worst {name args} {
    global out_dir
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        error "no path for $name"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {$slack eq "" || ![string is double $slack]} {
        error "no slack for $name"
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    with_output_to_variable text {report_checks -path_delay max -format full_clock_expanded -digits 3 {*}$args}
    set report [open $out_dir/$name.rpt w]
    puts $report $text
    close $report
    return [list $slack $start $end]
}

set table [open $out_dir/line_paths.tsv w]
puts $table "stage\tpath\tslack_ns\tstartpoint\tendpoint"
set worst_slack ""
foreach stage {0 1 2 3} {
    set prefix "^u_fft\\.stage\\\[$stage\\\]\\.u_butterfly\\.addressed\\.u_line\\."
    set words [cells_of "${prefix}entry\\\[\[0-9\]+\\\]\\.value"]
    set select [cells_of "${prefix}select"]
    set ahead [cells_of "${prefix}ahead"]
    if {![llength $words] || ![llength $select]} {
        error "stage $stage: no addressed line found"
    }
    set kinds [list write [list -to [get_pins -of_objects $words -filter "direction == input"]] \
        read [list -from [concat $words $select] -to [all_registers -data_pins]]]
    if {[llength $ahead]} {
        lappend kinds ahead [list -from $ahead]
    }
    foreach {kind options} $kinds {
        lassign [worst stage${stage}_$kind {*}$options] slack start end
        puts $table "$stage\t$kind\t[format %.3f $slack]\t$start\t$end"
        puts [format "LINE stage %d %-5s %7.3f ns  %s -> %s" $stage $kind $slack $start $end]
        if {$worst_slack eq "" || $slack < $worst_slack} {
            set worst_slack $slack
        }
    }
}
close $table
if {$worst_slack < 0} {
    puts [format "LINE PATHS FAIL: worst slack %.3f ns" $worst_slack]
    exit 1
}
puts [format "LINE PATHS PASS: worst slack %.3f ns at the slow corner" $worst_slack]
