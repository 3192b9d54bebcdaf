foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# NEW CELLS
# The cells that the ECO added are highlighted: the patch's cells and clock buffers by their prefix, the new
# registers and repair buffers by name.
set block [ord::get_db_block]
set count 0
set in [open $::env(CELL_FILE)]
set names [split [string trim [read $in]] "\n"]
close $in
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
        error "no cell $name in $::env(DEF_FILE)"
    }
    gui::highlight_inst $name 0
    incr count
}
puts "highlighted $count cells"

set hidden {Nets/Power Nets/Ground Layers/TopMetal1 Layers/TopMetal2 Nets/Signal Nets/Clock}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -area $::env(AREA) -resolution $::env(RESOLUTION) {*}$options $::env(PICTURE)
exit
