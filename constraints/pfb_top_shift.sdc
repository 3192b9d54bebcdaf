# CLOCKS
set clk_period 50.0
set ring_period 50.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# MODE
# Scan shift holds both scan controls high, so only the chains and the opened clock gates are timed.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source constraints/pfb_top_common.sdc

# SAMPLE INPUT AND CORRELATOR OUTPUT
set clk_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$clk_outside -max $clk_budget [get_ports {in_data* in_valid out_ready}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {in_data* in_valid out_ready}]
set_output_delay {*}$clk_outside -max $clk_budget [get_ports {out_data* out_channel* out_first out_valid}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {out_data* out_channel* out_first out_valid}]
