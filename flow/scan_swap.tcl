# SCAN TWINS
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}

# RESET SOURCES
# Flops that make an asynchronous reset, and those that feed them, stay plain flops (flow/lib/scan.tcl).
source flow/lib/scan.tcl
set reset_sources [reset_source_flops $block]
puts "scan swap: [dict size $reset_sources] reset source flops stay out of the chains: [lsort [dict keys $reset_sources]]"

# Each flop is replaced by its twin under the same name, so that the registers still pair with the RTL.
# Until the chains are stitched by place, each SCD reads the flop's own Q, which holds the flop in shift and
# leaves no input open. The stitch then moves SCD to the flop before it in its chain.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} continue
    set name [$inst getName]
    if {[dict exists $reset_sources $name]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    if {![dict exists $nets Q]} {
        dict set nets Q [odb::dbNet_create $block "${name}_scan_q"]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect [dict get $nets Q]
    incr swapped
}

set left {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]] && ![dict exists $reset_sources [$inst getName]]} {
        lappend left [$inst getName]
    }
}
if {[llength $left]} {
    error "scan swap: flops without a scan twin: [lrange $left 0 9]"
}
puts "scan swap: $swapped flops"
