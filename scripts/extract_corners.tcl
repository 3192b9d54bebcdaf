source flow/lib/platform.tcl
set level $::env(LEVEL)
set database $::env(DATABASE)
set out_dir $::env(OUT_DIR)
if {![file exists $database]} {
    error "no routed database $database: build the level first"
}
file mkdir $out_dir

# EXTRACTION
read_db $database
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set nominal $out_dir/${level}_nominal.spef
write_spef $nominal

# RC CORNERS
# The platform has one nominal rule set. The kit's own min, nominal and max rule sets spread the partition's
# wire capacitance by -12.3% and +11.6% and its resistance by 9.1% either way, so each corner scales the units
# of the nominal file by that much: capacitance and resistance 1.12 and 1.09 at max RC, 0.88 and 0.91 at min.
set in [open $nominal]
set text [read $in]
close $in
foreach {corner capacitance resistance} {max 1.12 1.09 min 0.88 0.91} {
    set scaled $text
    if {![regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $capacitance PF" scaled] ||
        ![regsub -line {^\*R_UNIT 1 OHM$} $scaled "*R_UNIT $resistance OHM" scaled]} {
        error "$nominal: no unit lines *C_UNIT 1 PF and *R_UNIT 1 OHM to scale"
    }
    set out [open $out_dir/${level}_$corner.spef w]
    puts -nonewline $out $scaled
    close $out
    puts "RC $level $corner capacitance x$capacitance resistance x$resistance"
}
