source flow/lib/platform.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set rc [dict get {slow max typ nominal fast min} $corner]
set out_dir $::env(OUT_DIR)
set macros {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set parts {u_part0 u_part1 u_part2 u_part3}
set part_spef $::env(RC_DIR)/pfb_part_$rc.spef
set top_spef $::env(RC_DIR)/pfb_top_$rc.spef
foreach file [list $::env(PART_NETLIST) $::env(TOP_NETLIST) $part_spef $top_spef] {
    if {![file exists $file]} {
        error "missing input $file"
    }
}
file mkdir $out_dir

# NETLISTS
# The partition's routed netlist defines the module that the top instantiates four times, so the design is
# linked flat from both levels, with one corner in the session.
read_corners $macros {} [list $corner]
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
set scene [lindex [sta::scenes] 0]
set ::clock_tree_built 1

# PIN READINGS
# {clock edge rise_early rise_late fall_early fall_late} for each clock edge that reaches the pin, in ns from
# the start of the clock's period, with --- where a transition does not arrive.
proc read_arrivals {pin} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set found {}
    foreach line [split [string trim $text] "\n"] {
        set fields [regexp -inline {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line]
        if {![llength $fields]} {
            error "unparsed arrival at [get_full_name $pin]: $line"
        }
        lappend found [lrange $fields 1 end]
    }
    return $found
}

# {early late} of one clock at a set of pins: every edge and transition for data, the rising edge alone at a
# clock pin. Empty where the clock reaches none of them.
proc arrival_window {pins clock {clock_pin 0}} {
    set times {}
    foreach pin $pins {
        foreach arrival [read_arrivals $pin] {
            lassign $arrival name edge rise_early rise_late fall_early fall_late
            if {$name ne $clock || ($clock_pin && $edge ne "^")} continue
            set pairs [list $rise_early $rise_late]
            if {!$clock_pin} {
                lappend pairs $fall_early $fall_late
            }
            foreach {early late} $pairs {
                if {$early ne "---"} {
                    lappend times $early $late
                }
            }
        }
    }
    if {![llength $times]} {
        return {}
    }
    set early [tcl::mathfunc::min {*}[lmap {early late} $times {set early}]]
    set late [tcl::mathfunc::max {*}[lmap {early late} $times {set late}]]
    return [list $early $late]
}

# Clocks other than the given one whose arrivals reach any of the pins.
proc other_clocks {pins clock} {
    set names {}
    foreach pin $pins {
        foreach arrival [read_arrivals $pin] {
            set name [lindex $arrival 0]
            if {$name ne $clock && $name ni $names} {
                lappend names $name
            }
        }
    }
    return $names
}

# Mean clock arrival at the registers of each place (a partition instance, or the rest of the design), by the
# rule that the budgets in the SDC follow: rising-edge registers, midway between early and late, with SRAMs and
# clock gates left out.
proc register_means {clock parts} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
        set window [arrival_window [list $pin] $clock 1]
        if {![llength $window]} {
            error "no rising arrival of $clock at [get_full_name $pin]"
        }
        set place [lindex [split [get_full_name $pin] /] 0]
        if {$place ni $parts} {
            set place rest
        }
        dict lappend found $place [expr {([lindex $window 0] + [lindex $window 1]) / 2}]
    }
    return [dict map {place times} $found {list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]}]
}

# Leaf pins on the net of a pin, inside the place named by prefix (the whole design for an empty one) and
# outside it, as drivers and loads. The pin itself is left out.
proc pin_sides {pin prefix} {
    set sides {inside_drivers {} inside_loads {} outside_drivers {} outside_loads {}}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        set name [get_full_name $other]
        if {[$other is_hierarchical] || $name eq [get_full_name $pin]} continue
        set side [expr {[string match $prefix* $name] ? "inside" : "outside"}]
        if {[$other is_driver]} {
            dict lappend sides ${side}_drivers $other
        }
        if {[$other is_load]} {
            dict lappend sides ${side}_loads $other
        }
    }
    $pins finish
    return $sides
}

proc worst_slew {pins} {
    tcl::mathfunc::max 0.0 {*}[lmap pin $pins {get_property $pin slew_max}]
}

proc local_name {pin prefix} {
    string range [get_full_name $pin] [string length $prefix] end
}

proc figure {value {digits 4}} {
    if {$value eq ""} {
        return none
    }
    format %.${digits}f $value
}

# PARTITION ALONE
# Each pin in context is held to what the partition's own sign-off assumed, so the partition is first timed
# alone with its own constraints. This gives the clock of each port's budget, the transition of the
# sg13g2_buf_4 driver at the first cells behind each input, the load at each output and the partition's own
# share of it, and the arrival at its clock pins.
# The port budgets count from the mean clock arrival, which the SDC reads from the annotated tree, so the
# parasitics come first. They are read again after it, because a load that the SDC sets is otherwise timed
# without them.
link_design pfb_part
read_spef $part_spef
read_sdc constraints/pfb_part_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $part_spef

write_sdc $out_dir/pfb_part_alone.sdc
set in [open $out_dir/pfb_part_alone.sdc]
set port_clock {}
set port_load {}
foreach line [split [read $in] "\n"] {
    if {[regexp {^set_(input|output)_delay } $line]} {
        if {![regexp {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]$} $line -> clock port]} {
            error "unparsed delay in the partition's constraints: $line"
        }
        if {[dict exists $port_clock $port] && [dict get $port_clock $port] ne $clock} {
            error "port $port has delays on two clocks"
        }
        dict set port_clock $port $clock
    } elseif {[regexp {^set_load } $line]} {
        if {![regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $line -> load port]} {
            error "unparsed load in the partition's constraints: $line"
        }
        dict set port_load $port [expr {$load * 1e3}]
    }
}
close $in

set alone_mean {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set means [register_means $name {}]
    if {![dict exists $means rest]} {
        error "no register of $name in the partition"
    }
    set mean [lindex [dict get $means rest] 0]
    if {abs($mean - [mean_clock_arrival $name]) > 0.001} {
        error "mean arrival of $name at the partition's registers is $mean ns here and [mean_clock_arrival $name] ns in the SDC"
    }
    dict set alone_mean $name $mean
}

set alone {}
foreach port [get_ports *] {
    set name [get_name $port]
    set sides [pin_sides [sta::get_port_pin $port] ""]
    if {[get_property $port direction] eq "input"} {
        set loads [dict get $sides inside_loads]
        set slews {}
        foreach load $loads {
            dict set slews [local_name $load ""] [get_property $load slew_max]
        }
        dict set alone $name slews $slews
        if {[sta::is_clock_src [sta::get_port_pin $port]]} {
            dict set alone $name window [arrival_window $loads $name 1]
        }
    } else {
        set drivers [dict get $sides inside_drivers]
        if {[llength $drivers] != 1} {
            error "output $name has [llength $drivers] drivers in the partition"
        }
        set driver [lindex $drivers 0]
        set net [$driver net]
        set own_load [expr {[$net capacitance $scene max] * 1e15 - [dict get $port_load $name]}]
        if {$own_load < -0.01} {
            error "output $name carries less than its own load of [dict get $port_load $name] fF"
        }
        dict set alone $name [dict create slews [dict create [local_name $driver ""] [get_property $driver slew_max]] \
            own_load $own_load]
    }
}

# FLAT DESIGN
# Relinking drops the partition's constraints. The parasitics are read before and after the SDC, as above.
link_design pfb_top
proc read_parasitics {} {
    global parts part_spef top_spef
    foreach part $parts {
        read_spef -path $part $part_spef
    }
    read_spef $top_spef
}
read_parasitics
read_sdc constraints/pfb_top_$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics

# ANNOTATION
# A driver without parasitics, wholly or in part, would be timed with too little wire. Outputs that drive
# nothing are the only ones allowed.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set out [open $out_dir/annotation.txt w]
puts $out $annotation
close $out
set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation]
if {[llength $counts] != 4} {
    error "no driver counts in the annotation report"
}
set unannotated [expr {[lindex $counts 1] + [lindex $counts 3]}]
set listed 0
set bare {}
foreach line [split $annotation "\n"] {
    if {![string match " *" $line]} continue
    incr listed
    set pin [get_pins -quiet [string trim $line]]
    if {![llength $pin]} {
        error "unparsed line in the annotation report: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend bare [get_full_name $pin]
    }
}
if {$listed != $unannotated} {
    error "the annotation report lists $listed of $unannotated unannotated drivers"
}
if {[llength $bare]} {
    error "[llength $bare] loaded drivers have no parasitics, such as [lindex $bare 0]"
}

# SLACK
set out [open $out_dir/summary.txt w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out [format "clk_period %.4f" [sta::time_sta_ui [[get_clocks clk] period]]]
puts $out [format "setup_wns %.4f" [worst_slack -max]]
puts $out [format "setup_tns %.4f" [total_negative_slack -max]]
puts $out [format "hold_wns %.4f" [worst_slack -min]]
puts $out [format "hold_tns %.4f" [total_negative_slack -min]]
close $out

# PARTITION PINS
# Every pin of each partition instance against the budget that the partition was signed off with, counted from
# the mean clock arrival at that instance's own registers. The boundary lies somewhere on the wire between the
# two levels, so each figure takes the end of the net that is worse for it: the latest arrival at the
# partition's first cells behind an input and the earliest at the driver outside it, the latest outside delay
# from the partition's own driver and the earliest from the first cell outside it.
proc outside_path {pin driver clock delay} {
    set driver_name [get_full_name $driver]
    set worst {}
    set skipped 0
    foreach path_end [find_timing_paths -through $pin -path_delay $delay -group_path_count 1000 -endpoint_path_count 4] {
        set target [$path_end target_clk]
        if {[$path_end is_path_delay] || [$path_end is_unconstrained] || $target eq "NULL" || [get_name $target] ne $clock} {
            incr skipped
            continue
        }
        set points [$path_end points]
        set at [lsearch -exact [lmap point $points {get_full_name [$point pin]}] $driver_name]
        if {$at < 0 || $at + 1 >= [llength $points]} {
            error "the path through [get_full_name $pin] to [get_full_name [$path_end pin]] does not pass its driver"
        }
        set start [lindex $points [expr {$delay eq "max" ? $at : $at + 1}]]
        set outside [sta::time_sta_ui [expr {[$path_end data_arrival_time] - [$start arrival]}]]
        set check [sta::time_sta_ui [$path_end margin]]
        set capture [sta::time_sta_ui [expr {[$path_end target_clk_arrival] - [$path_end target_clk_time]}]]
        set use [expr {$delay eq "max" ? $outside + $check - $capture : $capture + $check - $outside}]
        if {![llength $worst] || $use > [lindex $worst 0]} {
            set worst [list $use $outside $check $capture [get_full_name [$path_end pin]]]
        }
    }
    if {![llength $worst]} {
        return [list none none none none $skipped]
    }
    return [list {*}[lmap value [lrange $worst 1 3] {figure $value}] [lindex $worst 4] $skipped]
}

proc constant_value {pins} {
    foreach pin $pins {
        set value [sta::pin_sim_logic_value $pin]
        if {$value in {0 1}} {
            return $value
        }
    }
    return ""
}

set out [open $out_dir/partition_pins.tsv w]
puts $out [join [list run $mode $corner] \t]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $out [join [list period $name [figure [sta::time_sta_ui [$clock period]]]] \t]
    puts $out [join [list alone $name [figure [dict get $alone_mean $name]]] \t]
    dict for {place reading} [register_means $name $parts] {
        puts $out [join [list mean $place $name [figure [lindex $reading 0]] [lindex $reading 1]] \t]
    }
}
foreach part $parts {
    foreach pin [get_pins $part/*] {
        set name [get_name $pin]
        if {![dict exists $alone $name]} {
            error "$part/$name is no port of the partition"
        }
        set reading [dict get $alone $name]
        set sides [pin_sides $pin $part/]
        set notes {}

        if {[dict exists $reading window]} {
            set loads [dict get $sides inside_loads]
            set alone_slew [tcl::mathfunc::max 0.0 {*}[lmap load $loads {dict get $reading slews [local_name $load $part/]}]]
            set window [arrival_window $loads $name 1]
            set alone_window [dict get $reading window]
            if {![llength $window] || ![llength $alone_window]} {
                error "$name does not reach the clock pin of $part"
            }
            puts $out [join [list clock $part $name {*}[lmap value [concat $window $alone_window] {figure $value}] \
                [figure [worst_slew $loads]] [figure $alone_slew]] \t]
            continue
        }

        if {![dict exists $port_clock $name]} {
            error "$name has no budget in the partition's constraints"
        }
        set clock [dict get $port_clock $name]
        if {[get_property $pin direction] eq "input"} {
            set loads [dict get $sides inside_loads]
            set drivers [dict get $sides outside_drivers]
            set alone_slew [tcl::mathfunc::max 0.0 {*}[lmap load $loads {dict get $reading slews [local_name $load $part/]}]]
            set latest [lindex [arrival_window $loads $clock] 1]
            set earliest [lindex [arrival_window $drivers $clock] 0]
            if {![llength $loads]} {
                lappend notes "drives nothing inside"
            }
            if {![llength $drivers]} {
                lappend notes "no driver outside"
            }
            if {$latest eq "" || $earliest eq ""} {
                set value [constant_value [concat $loads $drivers]]
                lappend notes [expr {$value ne "" ? "constant $value" : "no arrival of $clock"}]
            }
            foreach other [other_clocks [concat $loads $drivers] $clock] {
                lappend notes "also reached by $other"
            }
            puts $out [join [list input $part $name $clock [figure $latest] [figure $earliest] \
                [figure [worst_slew $loads]] [figure $alone_slew] [expr {[llength $notes] ? [join $notes ", "] : "-"}]] \t]
        } else {
            set drivers [dict get $sides inside_drivers]
            if {[llength $drivers] != 1} {
                error "$part/$name has [llength $drivers] drivers inside"
            }
            set driver [lindex $drivers 0]
            if {![llength [dict get $sides outside_loads]]} {
                lappend notes "drives nothing outside"
            }
            set late [outside_path $pin $driver $clock max]
            set early [outside_path $pin $driver $clock min]
            if {[lindex $late 0] eq "none" || [lindex $early 0] eq "none"} {
                set value [constant_value [list $driver]]
                lappend notes [expr {$value ne "" ? "constant $value" : "no capturing register on $clock"}]
            }
            set skipped [expr {[lindex $late 4] + [lindex $early 4]}]
            if {$skipped} {
                lappend notes "$skipped path ends on crossings or other clocks"
            }
            set alone_slew [dict get $reading slews [local_name $driver $part/]]
            set load [expr {[[$driver net] capacitance $scene max] * 1e15 - [dict get $reading own_load]}]
            puts $out [join [list output $part $name $clock {*}[lrange $late 0 3] {*}[lrange $early 0 3] \
                [figure [get_property $driver slew_max]] [figure $alone_slew] [figure $load 2] \
                [figure [dict get $port_load $name] 2] [expr {[llength $notes] ? [join $notes ", "] : "-"}]] \t]
        }
    }
}
close $out

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $out_dir/paths.rpt

# CLOCK SINKS
# The arrival of the active edge at every register and SRAM clock pin of both levels, early and late, from
# the clock's own edge. Clock gates are no sinks, and the SRAMs' BIST clock pins are tied off.
# Latches count as sinks too, at the edge that opens them, so that storage built from latches is held to the
# same insertion and skew as flops. A latch that drives a clock belongs to a clock gate and is left out.
set out [open $out_dir/clock_sinks.tsv w]
set sinks {}
set latches 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [lmap time [$clock waveform] {sta::time_sta_ui $time}] rise fall
    foreach {edge time} [list rise $rise fall $fall] {
        foreach kind {edge_triggered level_sensitive} {
            foreach pin [all_registers -${edge}_clock $clock -$kind -clock_pins] {
                set cell [$pin instance]
                if {$kind eq "level_sensitive" &&
                    1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
                    continue
                }
                set early [get_property $pin arrival_min_$edge]
                set late [get_property $pin arrival_max_$edge]
                if {$early eq "" || $late eq ""} {
                    error "no $edge arrival of $name at [get_full_name $pin]"
                }
                dict set sinks [get_full_name $pin] 1
                if {$kind eq "level_sensitive"} {
                    incr latches
                }
                puts $out [format "%s\t%s\t%.4f\t%.4f" $name [get_full_name $pin] [expr {$early - $time}] [expr {$late - $time}]]
            }
        }
    }
}
close $out
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {![llength $srams]} {
    error "no SRAM found in the flat design"
}
foreach sram $srams {
    foreach pin [get_pins -of_objects $sram] {
        if {[get_name $pin] ni {A_CLK B_CLK}} continue
        if {![dict exists $sinks [get_full_name $pin]]} {
            error "SRAM clock pin [get_full_name $pin] is not among the clock sinks"
        }
    }
}
puts "FLAT TIMING $mode $corner: [dict size $sinks] clock sinks ($latches latches), [llength $srams] SRAMs, written to $out_dir"
