source flow/lib/platform.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set sdc $::env(SDC)
set facts_file $::env(FACTS)
foreach file [list $netlist $spef $sdc] {
    if {![file exists $file]} {
        error "missing input $file"
    }
}

# DESIGN
# Only the hand-off files and the kit's views are read, in a session that has never seen the committed SDC.
if {$level eq "pfb_top"} {
    set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
    set blocks [dict create pfb_part $::env(PART_VIEWS)]
} else {
    set macros {RM_IHPSG13_2P_256x16_c2_bm_bist}
    set blocks {}
}
read_views_lef $macros $blocks
read_corners $macros $blocks [list $corner]
read_verilog $netlist
link_design $level

# CONSTRAINTS
# Every message that reading the SDC gives, such as a name that matches nothing, is found between these two
# lines of the log.
puts "HAND-OFF SDC READ BEGIN $sdc"
read_sdc $sdc
puts "HAND-OFF SDC READ END"
read_spef $spef

set facts [open $facts_file w]
with_output_to_variable setup_report {check_setup -verbose}
foreach line [split [string trim $setup_report] "\n"] {
    puts $facts "check_setup\t$line"
}

# SLACK
puts $facts [format "readback\t%.6f\t%.6f\t%.6f\t%.6f" [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min]]
close $facts
puts "HAND-OFF READBACK $level $corner: written to $facts_file"
