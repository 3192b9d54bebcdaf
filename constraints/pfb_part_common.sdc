# MARGINS
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# BOUNDARY
# In the top each input is driven by a sg13g2_buf_4 beside the pin, fed by an edge of up to 1.0 ns. Its short
# wire to the pin and the diode there take up to 5 fF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 1.0 -input_transition_fall 1.0 [all_inputs]
set_load 0.005 [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Most ports are registered beside the pin on both sides of the boundary, so each side gets half the period of
# the port's clock. Resets, scan and the ring wires take the same split.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set clk_budget [expr {0.5 * $clk_period}]
set ring_budget [expr {0.5 * $ring_period}]

# CLK INPUTS
set clk_inputs [get_ports {
    rst_n smp_data* smp_valid smp_index* rd_valid rd_first rd_base* coef_data*
    ctl_run bist_en bist_write bist_read bist_addr* bist_invert
    scan_en scan_mode scan_in[0] scan_in[1]
}]
set_input_delay {*}$clk_outside -max $clk_budget $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs

# CLK OUTPUTS
set clk_outputs [get_ports {fft_data* fft_valid fft_first bist_fail* scan_out[0] scan_out[1]}]
set_output_delay {*}$clk_outside -max $clk_budget $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# RING_CLK INPUTS
set ring_inputs [get_ports {ring_rst_n ring_si ring_shift ring_update scan_in[2]}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs

# RING_CLK OUTPUTS
set ring_outputs [get_ports {ring_so scan_out[2]}]
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# CROSSINGS
# clk and ring_clk are asynchronous, and every path between them ends in a two-stage synchronizer or in data that
# is held for at least two periods of the receiving clock behind one. One clk period bounds each such path.
# Ring to core: held control data behind its request toggle.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk] ;# asynchronous clocks have no hold relation
# Core to ring: the status snapshot, the acknowledge toggles and the core reset into the ring's synchronizers.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk] ;# asynchronous clocks have no hold relation
