source flow/pfb_top/setup.tcl
load_stage 4_place
set_top_layers

# CLOCK TREE
# The partitions' clock pins are sinks with their own insertion, which their timing views give, so the tree
# reaches each pin that much earlier than the top's registers and SRAMs. The cells' fanout limit of 8 binds
# the tree too, and the skew bound keeps the builder from spending skew on timing.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 {*}$::env(TREE_OPTIONS)
set ::clock_tree_built 1

# TIMING REPAIR
# The SDC is read again behind the tree, so that the port budgets count from the mean clock arrival. Hold is
# repaired at the fast corner with 0.1 ns in hand, which the SRAM inputs need.
read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement

global_connect
check_placement -verbose
check_constraints 5_cts

estimate_parasitics -placement
save_stage 5_cts
report_stage 5_cts
report_clock_tree 5_cts
