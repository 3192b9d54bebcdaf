# FLOORPLAN HELPERS

proc snap {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Names of the instances of one master, in dictionary order, so that index 0 of a bus comes first.
proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

proc port_bits {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
        if {![llength $found]} {
            error "no port matches $pattern"
        }
        lappend names {*}$found
    }
    return $names
}

# Pins of the west and east edges go on Metal3, those of the south and north edges on Metal4, each on the
# track nearest its place.
proc place_edge_pins {names edge start pitch} {
    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]
    set layer [expr {$edge in {west east} ? "Metal3" : "Metal4"}]
    set size [expr {$edge in {west east} ? {1.0 0.2} : {0.2 1.0}}]
    set position $start
    foreach name $names {
        switch $edge {
            west  { set location [list 0.5 $position] }
            east  { set location [list [expr {$width - 0.5}] $position] }
            south { set location [list $position 0.5] }
            north { set location [list $position [expr {$height - 0.5}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

proc check_pins_placed {} {
    set unplaced {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![llength [$bterm getBPins]]} {
            lappend unplaced [$bterm getName]
        }
    }
    if {[llength $unplaced]} {
        error "ports without a pin: $unplaced"
    }
}

# A hard placement keep-out, in microns.
proc keepout {left bottom right top} {
    odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
}

# PORT BUFFERS
# Repair can split a port's net so that cells hang on the pin again. Each input port other than a clock whose
# net reaches anything but a buffer, a delay cell or an antenna diode gets a buffer at the pin, which then
# drives all of its loads.
proc buffer_bare_inputs {buffer_cell clocks} {
    set block [ord::get_db_block]
    set added 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clocks} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set bare 0
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![string match sg13g2_buf* $master] && ![string match sg13g2_dlygate* $master]
                && $master ne "sg13g2_antennanp"} {
                set bare 1
            }
        }
        if {$bare} {
            insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name port_buffer -net_name port_net
            incr added
        }
    }
    puts "port buffers: $added inputs buffered again"
}
