# PLATFORM FILES
# The kit's views are read where they are installed, never copied.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set site CoreSite

# Liberty files of the cells and the ending of the SRAMs' files, by corner
set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib _slow_1p08V_125C.lib}
    typ  {sg13g2_stdcell_typ_1p20V_25C.lib _typ_1p20V_25C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib _fast_1p32V_m55C.lib}
}

# Macros are the kit's SRAMs. Blocks are hardened partitions, given as a dictionary of name and the folder
# of their abstract (NAME.lef) and timing views (NAME_CORNER.lib).
proc read_views_lef {macros blocks} {
    global platform_dir sram_dir
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $sram_dir/lef/$macro.lef
    }
    dict for {block views} $blocks {
        read_lef $views/$block.lef
    }
}

# The flow times setup at the slow corner and hold at the fast one. The SRAMs' own fast view is characterized
# at -55 C.
proc read_corners {macros blocks {corners {slow fast}}} {
    global platform_dir sram_dir corner_libs
    define_corners {*}$corners
    foreach corner $corners {
        lassign [dict get $corner_libs $corner] cells macro_suffix
        read_liberty -corner $corner $platform_dir/lib/$cells
        foreach macro $macros {
            read_liberty -corner $corner $sram_dir/lib/$macro$macro_suffix
        }
        dict for {block views} $blocks {
            read_liberty -corner $corner $views/${block}_$corner.lib
        }
    }
}

proc set_platform_rc {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

# The platform's layer RC is a correlation set for estimates, and it lowers the cuts' resistance tenfold.
# Extraction takes each layer's and cut's resistance from the technology LEF instead, as sign-off does.
proc set_extraction_rc {} {
    global platform_dir
    set tech [ord::get_db_tech]
    set in [open $platform_dir/lef/sg13g2_tech.lef]
    set lines [split [read $in] "\n"]
    close $in
    set layer ""
    set count 0
    foreach line $lines {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
            set db_layer [$tech findLayer $layer]
            if {$db_layer eq "NULL"} {
                error "layer $layer of the technology LEF is not in the database"
            }
            $db_layer setResistance $value
            incr count
        }
    }
    if {$count < 14} {
        error "only $count layer resistances found in the technology LEF"
    }
}

# The platform's own tracks miss the cell grid. These follow the site width in x and the Metal1 pitch in y.
proc make_platform_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}
