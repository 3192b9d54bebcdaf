# CLOCKS
set clk_period 50.0
set ring_period 50.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# MODE
# Scan shift holds both scan controls high, so only the chains and the opened clock gates are timed.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source constraints/pfb_part_common.sdc
