# FUNCTIONAL MODE, FOR EITHER GRADE
# A grade's file (pfb_top_func.sdc at 140 MHz, pfb_top_func160.sdc at 160 MHz) states the core period as
# clk_period and then sources this one, so that every figure derived from the period follows it: the reset,
# scan and port budgets that are a share of it and the bounds on the clk/ring_clk crossings.
if {![info exists clk_period]} {
    error "constraints/pfb_top_func_mode.sdc: no clk_period; read a grade file such as constraints/pfb_top_func.sdc"
}

# CLOCKS
set ring_period 50.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# MODE
# Scan is held off in functional mode, so the scan inputs of the flops and the test enables of the clock
# gates carry no timing.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source constraints/pfb_top_common.sdc

# SAMPLE INPUT
set_input_delay {*}$clk_outside -max 3.2 [get_ports {in_data* in_valid}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {in_data* in_valid}]

# CORRELATOR OUTPUT
set_output_delay {*}$clk_outside -max 3.6 [get_ports {out_data* out_channel* out_first out_valid}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {out_data* out_channel* out_first out_valid}]
set_input_delay {*}$clk_outside -max 3.6 [get_ports out_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports out_ready]
