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
# make them late: at release 2.0 a reorder SRAM was clocked 73 ps after its address register. Each SRAM clock pin
# is therefore hung on the latest net of its own branch that reaches it 0.20 to 0.30 ns ahead of the mean arrival
# at its unit's read capture registers at the slow corner, within the plan's allowance of 0.3 ns. At 6.25 ns the
# reads need the lead, and the SRAM inputs have several ns to spare. The reorder's capture registers sit behind
# its clock gate and are clocked earlier than the rest of the unit, so the lead counts from them. Only nets of the
# leaf's polarity are taken, and a leaf buffer left without loads is removed.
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
foreach {unit capture pins} {
    u_reorder {^u_reorder\.read_data\\?\[}
              {u_reorder.u_buffer0.u_macro/A_CLK u_reorder.u_buffer0.u_macro/B_CLK
               u_reorder.u_buffer1.u_macro/A_CLK u_reorder.u_buffer1.u_macro/B_CLK}
    u_coef    {^u_coef\.capture\\?\[}
              {u_coef.u_store.u_macro/A_CLK}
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
    foreach pin $pins {
        lassign [split $pin /] name term
        set sram [[$block findInst $name] findITerm $term]
        set leaf [$sram getNet]
        set net $leaf
        set inverted 0
        set chosen ""
        while {1} {
            set driver [net_driver $net]
            if {$driver eq ""} break
            if {!$inverted} {
                set lead [expr {$mean - [late_arrival $driver]}]
                if {$lead >= $lead_min} {
                    if {$lead <= $lead_max || $chosen eq ""} {
                        set chosen [list $net $lead]
                    }
                    break
                }
                set chosen [list $net $lead]
            }
            set cell [$driver getInst]
            if {[string match *inv* [[$cell getMaster] getName]]} {
                set inverted [expr {!$inverted}]
            }
            set net [[input_iterm $cell] getNet]
        }
        lassign $chosen net lead
        if {$net ne $leaf} {
            $sram disconnect
            $sram connect $net
            set old_driver [net_driver $leaf]
            if {$old_driver ne "" && [llength [$leaf getITerms]] == 1} {
                set old_buffer [$old_driver getInst]
                [input_iterm $old_buffer] disconnect
                $old_driver disconnect
                odb::dbInst_destroy $old_buffer
                odb::dbNet_destroy $leaf
            }
        }
        # A leaf that drives SRAM clock pins alone is sized up while the lead falls short, since the builder's
        # smallest buffers take up to 0.24 ns to drive the SRAMs' clock pins.
        set driver [net_driver $net]
        set exclusive [expr {$driver ne ""}]
        foreach iterm [$net getITerms] {
            if {$iterm ne $driver && ![[[$iterm getInst] getMaster] isBlock]} {
                set exclusive 0
            }
        }
        estimate_parasitics -placement
        set lead [expr {$mean - [late_arrival $sram]}]
        if {$exclusive} {
            set cell [$driver getInst]
            while {$lead < $lead_min
                   && [regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$cell getMaster] getName] -> family size]
                   && $size < 16} {
                $cell swapMaster [[ord::get_db] findMaster ${family}_[expr {$size * 2}]]
                estimate_parasitics -placement
                set lead [expr {$mean - [late_arrival $sram]}]
            }
        }
        puts [format "SRAM CLOCK %s on %s (%s), lead %.3f ns over the mean of %d read capture registers of %s (slow, placed)" \
            $pin [$net getName] [[[[net_driver $net] getInst] getMaster] getName] $lead [llength $arrivals] $unit]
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
