# MARGINS
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# RESETS
# rst_n and ring_rst_n are asserted asynchronously and released through the reset synchronizers. Each is bounded
# by one period of its own clock from its budget to every synchronizer and has no hold check.
set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] ;# asynchronous reset input
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n] ;# asynchronous reset input
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] ;# asynchronous reset inputs

# REGISTER RING
set ring_budget [expr {0.4 * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_budget [get_ports {ring_si ring_shift ring_update}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_si ring_shift ring_update}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports ring_so]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_so]

# SCAN
# Chains 0 to 7 run on clk and chain 8 on ring_clk.
set clk_scan_budget [expr {0.4 * $clk_period}]
set clk_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max $clk_scan_budget $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $clk_scan_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs
set_input_delay {*}$ring_outside -max $ring_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]

# CROSSINGS
# clk and ring_clk are asynchronous, and every path between them ends in a two-stage synchronizer or in data that
# is held for at least two periods of the receiving clock behind one. One clk period bounds each such path.
# Ring to core: held control data behind its request toggle.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk] ;# asynchronous clocks have no hold relation
# Core to ring: the status snapshot, the acknowledge toggles and the core reset into the ring's synchronizers.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk] ;# asynchronous clocks have no hold relation
