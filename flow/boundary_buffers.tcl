# BOUNDARY BUFFERS
# Every switching pin of each partition gets a sg13g2_buf_4 of the top beside it: ahead of an input, so that the
# pin sees the driver that the partition was signed off with, and behind an output, so that the partition drives
# only that buffer's input. The top's long wires then join top cells alone, whose gates and drivers the top's
# antenna repair can see. The clock pins keep their tree.
#
# The partition's abstract has no antenna figures, so each short net between a pin and its buffer also gets a
# diode beside the pin.
set boundary_cell sg13g2_buf_4
set boundary_offset 4.0
set boundary_inputs 0
set boundary_outputs 0
set boundary_nets {}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The place just outside the instance's edge nearest to the pin, in microns.
proc outside_pin {iterm} {
    global boundary_offset
    lassign [pin_centre $iterm] x y
    set box [[$iterm getInst] getBBox]
    set offset [ord::microns_to_dbu $boundary_offset]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr {[$box xMin] - $offset}] }
        1 { set x [expr {[$box xMax] + $offset}] }
        2 { set y [expr {[$box yMin] - $offset}] }
        3 { set y [expr {[$box yMax] + $offset}] }
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A net is switching when a cell output or a top input port drives it, and a tie cell does not.
proc switching_driver {net part_iterm} {
    foreach iterm [$net getITerms] {
        if {$iterm eq $part_iterm || [$iterm getIoType] ne "OUTPUT"} continue
        return [expr {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]}]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    return 0
}

foreach part [$block getInsts] {
    if {[[$part getMaster] getName] ne "pfb_part"} continue
    set part_name [$part getName]
    foreach iterm [$part getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $pin in {clk ring_clk}} continue
        set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {[$iterm getIoType] eq "INPUT"} {
            if {![switching_driver $net $iterm]} continue
            set buffer [insert_buffer -buffer_cell $boundary_cell -load_pins [list $part_name/$pin] \
                -location [outside_pin $iterm] -buffer_name boundary_in -net_name boundary_in_net]
            incr boundary_inputs
        } elseif {[$iterm getIoType] eq "OUTPUT"} {
            if {!$others} continue
            set buffer [insert_buffer -buffer_cell $boundary_cell -net [$net getName] \
                -location [outside_pin $iterm] -buffer_name boundary_out -net_name boundary_out_net]
            incr boundary_outputs
        } else {
            continue
        }
        lappend boundary_nets [list [get_full_name [get_nets -of_objects [get_pins $part_name/$pin]]] [outside_pin $iterm]]
        set_dont_touch [get_cells [get_full_name $buffer]]
    }
}

set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach entry $boundary_nets {
    lassign $entry name location
    set inst [odb::dbInst_create $block $diode boundary_diode_[incr diodes]]
    [$inst findITerm A] connect [$block findNet $name]
    lassign $location x y
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set_dont_touch [get_nets $name]
}
global_connect
puts "boundary buffers: $boundary_inputs inputs, $boundary_outputs outputs, $diodes diodes"
