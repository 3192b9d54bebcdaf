source flow/lib/platform.tcl
set corner $::env(CORNER)
set rc [dict get {slow max typ nominal fast min} $corner]
set out_dir $::env(OUT_DIR)
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set spef $::env(RC_DIR)/pfb_top_$rc.spef
foreach file [list $::env(TOP_NETLIST) $spef $::env(PART_VIEWS)/pfb_part_$corner.lib] {
    if {![file exists $file]} {
        error "missing input $file"
    }
}
file mkdir $out_dir

# TOP AT ONE CORNER
# The partitions are read by their timing views, which is enough for paths that stay in the top.
read_corners $macros [dict create pfb_part $::env(PART_VIEWS)] [list $corner]
read_verilog $::env(TOP_NETLIST)
link_design pfb_top
set ::clock_tree_built 1
read_sdc constraints/pfb_top_$::env(MODE).sdc
set_propagated_clock [all_clocks]
read_spef $spef

proc number {value what} {
    if {$value eq "" || ![string is double $value]} {
        error "no figure for $what"
    }
    return $value
}

proc worst {delay what args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        error "no $delay path for $what"
    }
    set path [lindex $paths 0]
    return [list [number [get_property $path slack] $what] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

# SRAM PATHS AND CLOCK LEAD
# For each SRAM: the worst setup and hold into its data, address and control pins, the worst setup and hold of
# the paths that it launches, and the lead of each clock pin over the mean clock arrival at the registers of
# its unit (positive when the SRAM is clocked first).
set table [open $out_dir/sram_paths_$corner.tsv w]
puts $table "corner\tsram\tfigure\tvalue_ns\tstartpoint\tendpoint"
foreach {unit sram capture} {
    u_reorder u_reorder.u_buffer0.u_macro {^u_reorder\.read_data\\?\[}
    u_reorder u_reorder.u_buffer1.u_macro {^u_reorder\.read_data\\?\[}
    u_coef    u_coef.u_store.u_macro      {^u_coef\.capture\\?\[}
} {
    set cell [get_cells $sram]
    if {![llength $cell]} {
        error "no SRAM $sram"
    }
    set inputs {}
    set clocks {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[string match {*_CLK} [get_property $pin lib_pin_name]]} {
            lappend clocks $pin
        } else {
            lappend inputs $pin
        }
    }
    foreach {figure delay} {input_setup max input_hold min} {
        lassign [worst $delay "$sram $figure" -to $inputs] slack start end
        puts $table [format "%s\t%s\t%s\t%.4f\t%s\t%s" $corner $sram $figure $slack $start $end]
    }
    foreach {figure delay} {read_setup max read_hold min} {
        lassign [worst $delay "$sram $figure" -from $cell] slack start end
        puts $table [format "%s\t%s\t%s\t%.4f\t%s\t%s" $corner $sram $figure $slack $start $end]
    }

    set arrivals {}
    foreach register [get_cells -filter "is_sequential == true" "$unit.*"] {
        if {[string match "$unit.u_*" [get_full_name $register]]} continue
        foreach pin [get_pins -of_objects $register -filter "is_clock == true"] {
            lappend arrivals [number [get_property $pin arrival_max_rise] "[get_full_name $pin] arrival"]
        }
    }
    if {![llength $arrivals]} {
        error "no registers of $unit"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    # Since 3.0 the layout counts the lead from the read capture registers, which sit behind the reorder's gate.
    set capture_arrivals {}
    foreach register [get_cells -filter "is_sequential == true" "$unit.*"] {
        if {![regexp $capture [get_full_name $register]]} continue
        foreach pin [get_pins -of_objects $register -filter "is_clock == true"] {
            lappend capture_arrivals [number [get_property $pin arrival_max_rise] "[get_full_name $pin] arrival"]
        }
    }
    if {![llength $capture_arrivals]} {
        error "no read capture registers of $unit"
    }
    set capture_mean [expr {[tcl::mathop::+ {*}$capture_arrivals] / [llength $capture_arrivals]}]
    foreach pin $clocks {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > 1e6} continue
        set arrival [number $arrival "[get_full_name $pin] arrival"]
        puts $table [format "%s\t%s\t%s_lead\t%.4f\t%d registers of %s, mean %.4f\t%s" $corner $sram \
            [get_property $pin lib_pin_name] [expr {$mean - $arrival}] [llength $arrivals] $unit $mean \
            [get_full_name $pin]]
        puts $table [format "%s\t%s\t%s_capture_lead\t%.4f\t%d read capture registers of %s, mean %.4f\t%s" $corner \
            $sram [get_property $pin lib_pin_name] [expr {$capture_mean - $arrival}] [llength $capture_arrivals] \
            $unit $capture_mean [get_full_name $pin]]
    }
}
# REORDER PATHS
# The worst paths into and out of the reorder's registers, whose placement moved in release 2.1.
set reorder [get_cells -filter "is_sequential == true" {u_reorder.*}]
set reorder_data [get_pins -of_objects $reorder -filter "lib_pin_name == D"]
foreach {figure delay direction objects} {
    into_setup max -to reorder_data into_hold min -to reorder_data from_setup max -from reorder from_hold min -from reorder
} {
    lassign [worst $delay "u_reorder $figure" $direction [set $objects]] slack start end
    puts $table [format "%s\t%s\t%s\t%.4f\t%s\t%s" $corner u_reorder $figure $slack $start $end]
}

close $table
puts "SRAM PATHS $corner written to $out_dir/sram_paths_$corner.tsv"
