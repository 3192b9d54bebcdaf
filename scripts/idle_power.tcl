# DESIGN
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)

# PARASITICS
# A routed level brings its extracted parasitics and its clock tree. A placed one gets the platform's wire
# estimate and ideal clocks.
if {$::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set_propagated_clock [all_clocks]
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "note: parasitics estimated from placement"
}

# STANDARD CELLS
# Macros are the masters of LEF class BLOCK: the SRAMs and, at the top, the partitions.
set macros {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "BLOCK"} {
            lappend macros [$master getName]
        }
    }
}
set cells {}
set pins 0
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ni $macros} {
        lappend cells $cell
        incr pins [llength [get_pins -of_objects $cell]]
    }
}
if {![llength $cells]} {
    error "idle power: no standard cells in $::env(DEF_FILE)"
}

# POWER BY ACTIVITY
# Each entry of ACTIVITIES is NAME=VCD=SCOPE. Every run reads a whole window, so it sets the activity of
# every pin that the previous one set. Pins on an ungated clock keep the clock's own activity, which the
# bench runs at the constraints' period.
set scene [sta::cmd_scene]
foreach entry $::env(ACTIVITIES) {
    lassign [split $entry =] name vcd scope
    read_vcd -scope $scope $vcd

    set annotated 0
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[lindex [get_property $pin activity] 2] in {vcd clock}} {
                incr annotated
            }
        }
    }
    set share [expr {100.0 * $annotated / $pins}]
    if {$share < $::env(LEAST_ANNOTATED_PCT)} {
        error "idle power: $name under $scope sets [format %.1f $share]% of the standard cells' pins"
    }

    set total 0.0
    foreach cell $cells {
        set total [expr {$total + [lindex [sta::instance_power $cell $scene] 3]}]
    }
    puts [format "POWER %s %s %.6f mW %.1f%% of pins" $name $scope [expr {$total * 1e3}] $share]
}
