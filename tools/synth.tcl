set top      $::env(SYNTH_TOP)
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)
set stages   $::env(SYNTH_STAGES)

# LIBRARIES
# The standard cells come first, since the first library sets the units.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_thread_count $::env(SYNTH_THREADS)

# Scan flops are swapped in after the floorplan, so synthesis maps to plain flops only. Delay cells are left
# to hold repair, and the clock gates stay as the RTL instantiates them.
set_dont_use {
    sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*
}

# REGISTERS
# Every register of the RTL keeps its own flop and polarity, so that the sign-off checks pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $stages

# REPORTS
file mkdir $reports
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt

write_netlist $netlist
