source flow/pfb_top/setup.tcl

# HAND-OFF VIEWS
# The chip reads the block by its abstract and one timing view per corner. As for the partition, each corner is
# written in a session of its own and the SDC's boundary drivers are dropped, so that no view takes another
# corner's delays and no arc counts the clock port's driver. Each corner reads its own RC corner of the routed
# top (max RC at slow, nominal at typical, min RC at fast), and the clocks are propagated through the built
# tree, so every arc from a clock pin carries the insertion delay.
set corner $::env(VIEW_CORNER)
set spef $::env(VIEW_SPEF)
if {![file exists $spef]} {
    error "missing parasitics $spef"
}
set views_dir $build_dir/views
file mkdir $views_dir

read_views_lef $macros $blocks
read_corners $macros $blocks [list $corner]
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_route"}]
read_db [stage_file $stage odb]
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $spef
puts "VIEW $corner with [file tail $spef]"

write_timing_model -corner $corner -library_name pfb_top_$corner $views_dir/pfb_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/pfb_top.lef
}
