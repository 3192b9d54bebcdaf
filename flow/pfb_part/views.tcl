source flow/pfb_part/setup.tcl

# VIEWS FOR THE TOP
# Each corner's timing view is written in a session of its own with that corner alone, since with several
# loaded every view takes the slow clock-to-output and hides hold misses at the top. The SDC's boundary drivers
# are dropped here, because the model would count the clock port's driver into every arc. Each corner reads its
# own RC corner of the routed partition.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set spef $::env(VIEW_SPEF)
if {![file exists $spef]} {
    error "missing parasitics $spef"
}
set views_dir $build_dir/views
file mkdir $views_dir

read_views_lef $macros $blocks
read_corners $macros $blocks [list $corner]
read_db [stage_file $stage odb]
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
read_spef $spef
puts "VIEW $corner with [file tail $spef]"

write_timing_model -corner $corner -library_name pfb_part_$corner $views_dir/pfb_part_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/pfb_part.lef
}
