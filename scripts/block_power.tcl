# DESIGN
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# CLOCK DOMAINS
# A cell belongs to the clock that its outputs carry, or to the clock of every data arrival at them. A cell
# between the domains is counted with clk, and one with no clock at all (ties, constants) has leakage alone.
proc clock_names {objects} {
    lsort -unique [lmap clock $objects {get_property $clock full_name}]
}

set cells [get_cells *]
set mixed 0
foreach inst $cells {
    set clocks {}
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        lappend clocks {*}[clock_names [get_property $pin clocks]] {*}[clock_names [get_property $pin clock_domains]]
    }
    switch -- [lsort -unique $clocks] {
        {} { set instance_domain([get_full_name $inst]) none }
        clk { set instance_domain([get_full_name $inst]) clk }
        ring_clk { set instance_domain([get_full_name $inst]) ring_clk }
        default { set instance_domain([get_full_name $inst]) clk; incr mixed }
    }
}

# The macros' copies with combinational read arcs would carry the clocks on to their outputs, and a pin on a
# clock takes the clock's activity, not the one that is set. The power is therefore taken without clocks, as
# in sign-off, and only the ports' loads and slews stay. The VCD reader stops where no clock is defined, so a
# VCD is read first, and its activities stay set on the pins once the clocks are gone. The timer crashes
# (signal 11) when it propagates activity through a design that a window leaves partly unset, as a wrong
# scope does, so the reader's own count is held to the least share before anything is propagated.
if {![info exists ::env(ACTIVITY)] || $::env(ACTIVITY) eq ""} {
    sta::redirect_string_begin
    read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
    set message [sta::redirect_string_end]
    puts -nonewline $message
    set vcd_pins 0
    regexp {Annotated (\d+) pin activities} $message -> vcd_pins
    set leaf_pins 0
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "internal"} {
            incr leaf_pins
        }
    }
    if {$leaf_pins == 0 || 100.0 * $vcd_pins / $leaf_pins < $::env(LEAST_ANNOTATED_PCT)} {
        error "block power: $::env(VCD) sets $vcd_pins pins under $::env(VCD_SCOPE), of $leaf_pins"
    }
}
delete_clock [all_clocks]

# ACTIVITY
# ACTIVITY is sign-off's activity file, an array of density (per second) and duty by pin name, with '.' for
# the hierarchy and no escapes. VCD, with VCD_SCOPE, is a window of the project's own bench instead. The
# densities are set in the timer's own units, since set_power_activity left some register inputs unset.
set pins [get_pins -hierarchical *]
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
    # Its array entries come first, then the loop that applies them with the timer's own commands; the
    # loop is left out, and the entries are set here by pin.
    namespace eval ::so {}
    set file [open $::env(ACTIVITY)]
    set entries 0
    while {[gets $file line] >= 0} {
        if {[string match {set "::so::activity(*)" \{*\}} $line]} {
            eval $line
            incr entries
        } elseif {[string match "foreach *" $line] && $entries} {
            break
        } else {
            error "block power: unparsed line in $::env(ACTIVITY): $line"
        }
    }
    close $file
    foreach pin $pins {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists ::so::activity($name)]} {
            lassign $::so::activity($name) density duty
            sta::set_power_pin_activity $pin $density $duty
        }
    }
    foreach port [get_ports *] {
        set name [string map {\\ {} / .} [get_full_name $port]]
        if {[info exists ::so::activity($name)] && [get_property $port direction] eq "input"} {
            lassign $::so::activity($name) density duty
            sta::set_power_input_port_activity $port $density $duty
        }
    }
}

set annotated 0
set counted 0
foreach pin $pins {
    if {[get_property $pin direction] eq "internal"} {
        continue
    }
    incr counted
    if {[lindex [get_property $pin activity] 2] in {user vcd clock}} {
        incr annotated
    }
}
set share [expr {$counted ? 100.0 * $annotated / $counted : 0.0}]
if {$share < $::env(LEAST_ANNOTATED_PCT)} {
    error "block power: the activity sets [format %.1f $share]% of $counted pins"
}

# POWER BY CLOCK DOMAIN
set scene [sta::cmd_scene]
set table [open $::env(OUT_FILE) w]
puts $table "instance\tcell\tdomain\tinternal_w\tswitching_w\tleakage_w"
array set dynamic {clk 0.0 ring_clk 0.0 none 0.0}
set leakage 0.0
foreach inst $cells {
    set name [get_full_name $inst]
    lassign [sta::instance_power $inst $scene] internal switching leak
    set dynamic($instance_domain($name)) [expr {$dynamic($instance_domain($name)) + $internal + $switching}]
    set leakage [expr {$leakage + $leak}]
    puts $table [join [list $name [get_property $inst ref_name] $instance_domain($name) $internal $switching $leak] \t]
}
close $table

puts [format "ANNOTATED %.2f%% of %d pins" $share $counted]
puts "MIXED $mixed cells between clk and ring_clk, counted with clk"
foreach domain {clk ring_clk none} {
    puts [format "DYNAMIC %s %.6f mW" $domain [expr {$dynamic($domain) * 1e3}]]
}
puts [format "LEAKAGE %.6f mW" [expr {$leakage * 1e3}]]
puts "BLOCK POWER DONE"
