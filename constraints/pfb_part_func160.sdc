# FUNCTIONAL MODE, 160 MHZ GRADE
# The core period of this grade, stated once. The ring clock and scan shift stay at 20 MHz in both grades.
set clk_period 6.25
source constraints/pfb_part_func_mode.sdc
