source flow/lib/platform.tcl
set level $::env(LEVEL)
set database $::env(DATABASE)
set spef $::env(SPEF)
set out_dir $::env(OUT_DIR)
set supply 1.2                          ;# V, typical corner
set activity 0.2                        ;# transitions per clk period on every net that is no clock
foreach file [list $database $spef] {
    if {![file exists $file]} {
        error "missing input $file"
    }
}
file mkdir $out_dir

# DESIGN
# The drop is taken at the typical corner. The top reads the partition by its typical timing view, and the
# partition's own power is drawn at each placed copy.
if {$level eq "pfb_top"} {
    set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
    set blocks [dict create pfb_part $::env(PART_VIEWS)]
} else {
    set macros {RM_IHPSG13_2P_256x16_c2_bm_bist}
    set blocks {}
}
read_corners $macros $blocks typ
read_db $database
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# POWER
# No gate-level activity of the streaming workload exists yet, so the power is an estimate: every net that is
# no clock toggles 0.2 times per clk period at a duty of one half, and every clock runs, gates open.
set_power_activity -global -activity $activity -duty 0.5
set power [lindex [sta::design_power [sta::find_corner typ]] 3]
if {![string is double -strict $power] || $power <= 0} {
    error "no power for $level"
}
if {$level eq "pfb_top"} {
    set in [open $::env(PART_POWER)]
    set part_power ""
    foreach line [split [read $in] "\n"] {
        regexp {^power_w (\S+)$} $line -> part_power
    }
    close $in
    if {![string is double -strict $part_power]} {
        error "no power_w line in $::env(PART_POWER)"
    }
    foreach part [get_cells -filter "ref_name == pfb_part"] {
        set_pdnsim_inst_power -inst [get_name $part] -power $part_power
        set power [expr {$power + $part_power}]
    }
}
set out [open $out_dir/power.txt w]
puts $out "power_w $power"
puts $out "supply_v $supply"
puts $out "activity estimate $activity"
close $out

# DROP
# The partition is fed along its TopMetal1 pins and the top along its TopMetal2 straps, the top layer of
# each level's grid.
foreach net {VDD VSS} voltage [list $supply 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    analyze_power_grid -net $net -source_type FULL -voltage_file $out_dir/$net.csv
}
puts [format "IR DROP %s: %.1f mW, written to %s" $level [expr {1000 * $power}] $out_dir]
