source flow/pfb_part/setup.tcl
load_stage 4_place
set_partition_layers

# ROOT GATE
# The root gate and its ungated run register sit just inside the clk pin at the middle of the south edge, so
# the gated tree starts from the pin and spans half the width each way.
set block [ord::get_db_block]
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clock_x [ord::dbu_to_microns [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]]
set gate_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + 2 * 3.78}]    ;# third row, unmirrored like the first
set root_gate u_clock.u_gate.u_gate
# The run register is found by its RTL name, since synthesis names it after its reset value.
set run_register ""
foreach inst [$block getInsts] {
    if {[string match {u_clock.run$*} [$inst getName]]} {
        set run_register [$inst getName]
    }
}
if {$run_register eq ""} {
    error "no run register u_clock.run in the design"
}
place_inst -name $root_gate -location [list [snap $clock_x 0.48] $gate_y] -status FIRM
place_inst -name $run_register -location [list [snap [expr {$clock_x - 12.0}] 0.48] $gate_y]
detailed_placement

# CLOCK TREE
# The cells' fanout limit of 8 binds the tree too, so no cluster holds more sinks. The skew bound keeps the
# builder from spending skew on timing, since the top balances against this tree as a whole. The bound is the
# tree builder's own option, so it comes from the tool layer.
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
