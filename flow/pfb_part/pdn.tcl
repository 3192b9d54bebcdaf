source flow/pfb_part/setup.tcl
load_stage 2_floorplan

# SUPPLIES
# The banks' array supply VDDARRAY! shares VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Cell rails on Metal1 join upright TopMetal1 straps, which are also the partition's supply pins. Metal5 stays
# free for signals over the cells, since level straps there would cut the via stacks from the rails. Nothing is
# drawn above TopMetal1, which the top keeps for its own grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# BANK GRID
# The banks' supply pins run upright on Metal4, so level Metal5 straps cross them and reach the TopMetal1 straps.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_2P_256x16_c2_bm_bist -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.4 -pitch 16.8 -offset 4.2
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
report_stage 3_pdn 0
