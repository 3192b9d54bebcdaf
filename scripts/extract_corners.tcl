source flow/lib/platform.tcl
set level $::env(LEVEL)
set def_file $::env(DEF_FILE)
set out_dir $::env(OUT_DIR)
foreach file [concat $::env(LEF_FILES) [list $def_file]] {
    if {![file exists $file]} {
        error "missing input $file: build the level first"
    }
}
file mkdir $out_dir

# EXTRACTION
# The routed DEF is read with the kit's LEF views, so each layer and cut takes the technology LEF's resistance,
# and the nominal rule set gives the capacitance.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $def_file
set_extraction_rc
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set nominal $out_dir/${level}_nominal.spef
write_spef $nominal

# RC CORNERS
# The platform has one nominal rule set. Max and min RC scale its capacitance by 1.12 and 0.88, the spread of
# the kit's own rule sets, with resistance unscaled, as sign-off's corners do.
set in [open $nominal]
set text [read $in]
close $in
foreach {corner capacitance} {max 1.12 min 0.88} {
    set scaled $text
    if {![regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $capacitance PF" scaled]} {
        error "$nominal: no unit line *C_UNIT 1 PF to scale"
    }
    set out [open $out_dir/${level}_$corner.spef w]
    puts -nonewline $out $scaled
    close $out
    puts "RC $level $corner capacitance x$capacitance"
}
