source flow/lib/platform.tcl
set level $::env(LEVEL)
set database $::env(DATABASE)
set spef $::env(SPEF)
set activity $::env(ACTIVITY)
set scope $::env(SCOPE)
set least_annotated $::env(LEAST_ANNOTATED_PCT)
set out_dir $::env(OUT_DIR)
set supply 1.2                          ;# V, typical corner
foreach file [list $database $spef $activity] {
    if {![file exists $file]} {
        error "missing input $file"
    }
}
file mkdir $out_dir

# DESIGN
# The drop is taken at the typical corner. The top reads the partition by its typical timing view, which holds
# no power, and the partition's own power is drawn at each placed copy.
if {$level eq "pfb_top"} {
    set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
    set blocks [dict create pfb_part $::env(PART_VIEWS)]
} else {
    set macros {RM_IHPSG13_2P_256x16_c2_bm_bist}
    set blocks {}
}
read_corners $macros $blocks typ
read_db $database
set_extraction_rc
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ACTIVITY
# The bench's workload run on the final netlists, dumped over its streaming window. Every pin of the level's
# own cells and SRAMs counts. One that the dump leaves out would keep a default activity, so too few set
# pins fail the check rather than let the default stand in.
set parts [get_cells -quiet -filter "ref_name == pfb_part" *]
set own [lmap cell [get_cells *] {expr {[get_property $cell ref_name] eq "pfb_part" ? [continue] : $cell}}]
read_vcd -scope $scope $activity
set pins 0
set annotated 0
foreach cell $own {
    foreach pin [get_pins -of_objects $cell] {
        incr pins
        if {[lindex [get_property $pin activity] 2] in {vcd clock}} {
            incr annotated
        }
    }
}
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "activity of %s under %s: %d of %d pins (%.1f%%)" $level $scope $annotated $pins $share]
if {$share < $least_annotated} {
    error [format "%s under %s sets %.1f%% of the pins of %s, under %s%%" $activity $scope $share $level \
        $least_annotated]
}

# POWER
set corner [sta::find_corner typ]
set power [lindex [sta::design_power $corner] 3]
foreach part $parts {
    set power [expr {$power - [lindex [sta::instance_power $part $corner] 3]}]
}
if {![string is double -strict $power] || $power <= 0} {
    error "no power for $level"
}
set out [open $out_dir/power.txt w]
puts $out "power_w $power"
puts $out "supply_v $supply"
puts $out "activity $scope [format %.1f $share]"

# Each copy of the partition draws its own lane's power, from that copy's run.
if {$level eq "pfb_top"} {
    set copies {}
    foreach entry $::env(PART_POWER) {
        lassign [split $entry =] copy file
        set in [open $file]
        set copy_power ""
        foreach line [split [read $in] "\n"] {
            regexp {^power_w (\S+)$} $line -> copy_power
        }
        close $in
        if {![string is double -strict $copy_power]} {
            error "no power_w line in $file"
        }
        dict set copies $copy $copy_power
    }
    foreach part $parts {
        set copy [get_name $part]
        if {![dict exists $copies $copy]} {
            error "no power for the partition $copy"
        }
        set_pdnsim_inst_power -inst $copy -power [dict get $copies $copy]
        puts $out "part_power_w $copy [dict get $copies $copy]"
        set power [expr {$power + [dict get $copies $copy]}]
    }
    if {[dict size $copies] != [llength $parts]} {
        error "power given for [dict size $copies] partitions, the top holds [llength $parts]"
    }
}
close $out

# DROP
# The partition is fed along its TopMetal1 pins and the top along its TopMetal2 straps, the top layer of
# each level's grid. The grid's resistances are the technology LEF's, set above, because the database
# carries the platform's estimate, whose lower metals are up to ten times the kit's and whose vias are a tenth.
foreach net {VDD VSS} voltage [list $supply 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    analyze_power_grid -net $net -source_type FULL -voltage_file $out_dir/$net.csv
}
puts [format "IR DROP %s: %.1f mW, written to %s" $level [expr {1000 * $power}] $out_dir]
