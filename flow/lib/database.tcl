# STAGE DATABASES
proc stage_file {stage suffix} {
    global build_dir
    return $build_dir/$stage.$suffix
}

proc read_constraints {} {
    global sdc_file dont_use
    set_dont_use $dont_use
    read_sdc $sdc_file
    set_platform_rc
    flow_constraints
}

proc load_stage {stage} {
    global macros blocks
    read_views_lef $macros $blocks
    read_corners $macros $blocks
    read_db [stage_file $stage odb]
    read_constraints
}

# OpenROAD cannot read the layout tool's odb, so a DEF and a netlist are written beside it for the open
# tools and the equivalence check.
proc save_stage {stage} {
    write_db [stage_file $stage odb]
    write_def [stage_file $stage def]
    write_verilog [stage_file $stage v]
}
