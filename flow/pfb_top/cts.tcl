source flow/pfb_top/setup.tcl
load_stage 4_place
set_top_layers

# CLOCK TREE
# The partitions' clock pins are sinks with their own insertion, which their timing views give, so the tree
# reaches each pin that much earlier than the top's registers and SRAMs. The cells' fanout limit of 8 binds
# the tree too, and the skew bound keeps the builder from spending skew on timing.
# When the builder judges the ways to the registers unlike, it keeps every tree to one buffer family unless
# the cells are named. At release 2.0 that made ring_clk 9 to 10 levels deep (1.42 to 1.58 ns) where 1.2 had 6
# to 7 with inverters (0.82 to 0.98 ns), so the buffers and inverters are named here.
estimate_parasitics -placement
set tree_cells [lsort -unique [lmap cell [get_lib_cells {sg13g2_buf_* sg13g2_inv_*}] {get_name $cell}]]
clock_tree_synthesis -sink_clustering_size 8 -buf_list $tree_cells {*}$::env(TREE_OPTIONS)
set ::clock_tree_built 1

# SRAM CLOCK LEAD
# The builder balances the SRAM clock pins with the registers, and the routes into the SRAMs' pin edges then
# make them late: at release 2.0 a reorder SRAM was clocked 73 ps after its address register. Each SRAM's clock
# pins are therefore hung on the lowest net of their own branch that reaches them at least 0.20 ns ahead of the
# mean arrival at the unit's read capture registers at the slow corner. Where that net leads by more than 0.30 ns,
# the plan's allowance, the pins take a buffer of their own on it. At 6.25 ns the reads need the lead, and the
# SRAM inputs have several ns to spare. The reorder's capture registers sit behind its clock gate and are clocked
# earlier than the rest of the unit, so the lead counts from them. Only nets of the pins' polarity are taken.
estimate_parasitics -placement
set block [ord::get_db_block]
set lead_min 0.20
set lead_max 0.30
proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            return $iterm
        }
    }
    return ""
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}
proc late_arrival {iterm} {
    return [get_property [get_pins [$iterm getName /]] arrival_max_rise]
}
proc same_polarity_parent {net} {
    set inverted 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        if {[string match *inv* [[$cell getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set input [input_iterm $cell]
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
        if {!$inverted} {
            return $net
        }
    }
}
proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set sram_buffers 0
foreach {unit capture srams} {
    u_reorder {^u_reorder\.read_data\\?\[} {u_reorder.u_buffer0.u_macro u_reorder.u_buffer1.u_macro}
    u_coef    {^u_coef\.capture\\?\[}      {u_coef.u_store.u_macro}
} {
    set arrivals {}
    foreach inst [$block getInsts] {
        if {[regexp $capture [$inst getName]] && [[$inst getMaster] isSequential]} {
            set clock [$inst findITerm CLK]
            if {$clock ne "NULL" && $clock ne ""} {
                lappend arrivals [late_arrival $clock]
            }
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach name $srams {
        set clock_pins {}
        foreach term {A_CLK B_CLK} {
            set iterm [[$block findInst $name] findITerm $term]
            if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} {
                lappend clock_pins $iterm
            }
        }

        # Walk up the pins' branch to the first net of their polarity that leads by lead_min, counting the
        # wire from the leaf's driver to the pins against each.
        set leaf [[lindex $clock_pins 0] getNet]
        set wire [expr {[late_arrival [lindex $clock_pins 0]] - [late_arrival [net_driver $leaf]]}]
        set net $leaf
        set inverted 0
        set chosen ""
        while {1} {
            set driver [net_driver $net]
            if {$driver eq ""} break
            if {!$inverted} {
                set chosen [list $net [expr {$mean - [late_arrival $driver] - $wire}]]
                if {[lindex $chosen 1] >= $lead_min} break
            }
            set cell [$driver getInst]
            if {[string match *inv* [[$cell getMaster] getName]]} {
                set inverted [expr {!$inverted}]
            }
            set net [[input_iterm $cell] getNet]
        }
        lassign $chosen net lead
        set old_nets {}
        foreach iterm $clock_pins {
            if {[$iterm getNet] ne $net} {
                lappend old_nets [$iterm getNet]
                $iterm disconnect
                $iterm connect $net
            }
        }

        # The pins together load the net more than the first alone, so it may fall short: then one net higher.
        estimate_parasitics -placement
        set lead [expr {$mean - [late_arrival [lindex $clock_pins 0]]}]
        while {$lead < $lead_min} {
            set up [same_polarity_parent $net]
            if {$up eq ""} break
            foreach iterm $clock_pins {
                $iterm disconnect
                $iterm connect $up
            }
            set net $up
            estimate_parasitics -placement
            set lead [expr {$mean - [late_arrival [lindex $clock_pins 0]]}]
        }

        # Where that net leads by more than lead_max, the pins take a buffer of their own on it, of the largest
        # size whose delay brings the lead within reach of the window.
        if {$lead > $lead_max} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] sram_clock_[incr sram_buffers]]
            set buffer_net [odb::dbNet_create $block sram_clock_net_$sram_buffers]
            $buffer_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $buffer_net
            lassign [pin_location [lindex $clock_pins 0]] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            foreach iterm $clock_pins {
                $iterm disconnect
                $iterm connect $buffer_net
            }
            foreach size {16 8 4 2 1} {
                $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
                estimate_parasitics -placement
                set lead [expr {$mean - [late_arrival [lindex $clock_pins 0]]}]
                if {$lead <= $lead_max} break
            }
            set net $buffer_net
        }

        # A leaf buffer left without loads is removed.
        foreach old [lsort -unique $old_nets] {
            set old_driver [net_driver $old]
            if {$old_driver ne "" && [llength [$old getITerms]] == 1} {
                set old_buffer [$old_driver getInst]
                [input_iterm $old_buffer] disconnect
                $old_driver disconnect
                odb::dbInst_destroy $old_buffer
                odb::dbNet_destroy $old
            }
        }
        foreach iterm $clock_pins {
            puts [format "SRAM CLOCK %s on %s (%s), lead %.3f ns over the mean of %d read capture registers of %s (slow, placed)" \
                [$iterm getName /] [$net getName] [[[[net_driver $net] getInst] getMaster] getName] \
                [expr {$mean - [late_arrival $iterm]}] [llength $arrivals] $unit]
        }
    }
}

# TIMING REPAIR
# The SDC is read again behind the tree, so that the port budgets count from the mean clock arrival. Hold is
# repaired at the fast corner with 0.15 ns in hand: sign-off extracts the fast corner at minimum RC, where the
# flow's one extraction is nominal, and read the 2.0 top's worst path 0.043 ns lower than the flow did.
read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.15
detailed_placement

global_connect
check_placement -verbose
check_constraints 5_cts

estimate_parasitics -placement
save_stage 5_cts
report_stage 5_cts
report_clock_tree 5_cts
