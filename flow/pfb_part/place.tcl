source flow/pfb_part/setup.tcl
load_stage 3_pdn
set_partition_layers

# GLOBAL PLACEMENT
# A target density of 0.68 keeps each unit together. Spreading the cells evenly at 0.60 cost 0.3 ns on the
# twiddle multipliers and gained no routing room that was needed.
global_placement -timing_driven -density 0.68

# DELAY LINES
# Each addressed line must lie between the registers that feed its butterfly and the butterfly's output
# register, so that neither the write fanout nor the read tree crosses another stage. The placer finds that
# order by itself, and the stage fails if it does not.
proc mean_x {pattern} {
    set xs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            set box [$inst getBBox]
            lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    if {![llength $xs]} {
        error "delay lines: no instance matches $pattern"
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [llength $xs]]
}
set line_inputs {
    0 {^u_filter\.fft_in\[}
    1 {^u_fft\.stage\[0\]\.u_butterfly\.data_out\[}
    2 {^u_fft\.stage\[1\]\.twiddle\.u_rotator\.data_out\[}
    3 {^u_fft\.stage\[2\]\.u_butterfly\.data_out\[}
}
dict for {stage input} $line_inputs {
    lassign [mean_x $input] input_x
    lassign [mean_x "^u_fft\\.stage\\\[$stage\\\]\\.u_butterfly\\.data_out\\\["] output_x
    lassign [mean_x "^u_fft\\.stage\\\[$stage\\\]\\.u_butterfly\\.addressed\\.u_line\\.entry\\\[\[0-9\]+\\\]\\.value"] words_x words
    puts [format "LINE stage %d: %d word flops at x %.1f um, input registers at %.1f, output register at %.1f" \
        $stage $words $words_x $input_x $output_x]
    if {$words_x < min($input_x, $output_x) || $words_x > max($input_x, $output_x)} {
        error "delay lines: stage $stage's words are not between its input and output registers"
    }
}

# SCAN CHAINS
source flow/scan_stitch.tcl

repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# REPAIR
# Every port that switches gets its own buffer, at the pin.
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement

# CHECKS
# Placement, supplies and constraints are checked here, so that a run through placement fails on them.
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints 4_place

# ROUTABILITY
# A global route of a copy tells whether the placement will route, before the tree is built on it.
set routable [check_routability -report_file $reports_dir/4_place.congestion]

estimate_parasitics -placement
save_stage 4_place
report_stage 4_place 1 [list routable $routable]
