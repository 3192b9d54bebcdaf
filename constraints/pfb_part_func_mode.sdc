# FUNCTIONAL MODE, FOR EITHER GRADE
# A grade's file (pfb_part_func.sdc at 140 MHz, pfb_part_func160.sdc at 160 MHz) states the core period as
# clk_period and then sources this one, so that every figure derived from the period follows it: the reset,
# scan and port budgets that are a share of it and the bounds on the clk/ring_clk crossings.
if {![info exists clk_period]} {
    error "constraints/pfb_part_func_mode.sdc: no clk_period; read a grade file such as constraints/pfb_part_func.sdc"
}

# CLOCKS
set ring_period 50.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# MODE
# Scan is held off in functional mode, so the scan inputs of the flops and the test enables of the clock
# gates carry no timing.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source constraints/pfb_part_common.sdc
