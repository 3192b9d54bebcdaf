foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Supply nets and the top layers would hide the cells.
set hidden {Nets/Power Nets/Ground Layers/TopMetal1 Layers/TopMetal2}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(PICTURE)
