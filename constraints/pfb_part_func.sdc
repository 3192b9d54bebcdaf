# CLOCKS
set clk_period 7.14
set ring_period 50.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# MODE
# Scan is held off in functional mode, so the scan inputs of the flops and the test enables of the clock
# gates carry no timing.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source constraints/pfb_part_common.sdc
