source flow/pfb_top/setup.tcl
load_stage 2_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Cell rails on Metal1 join upright TopMetal1 straps in the columns and channels. Level TopMetal2 straps, the
# only layer that the top keeps for power alone, run across the whole die and carry the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 40.0 -offset 10.0

# The straps every 40 um leave the north margin's TopMetal1 straps without a VDD strap above them, and the
# generator would mend that with a strap that ends inside the outline, where the chip cannot join it. One VDD
# strap is laid there across the whole core instead, at y = 2,026 um.
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -nets VDD -offset 2022.22 -pitch 40.0 -number_of_straps 1
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# The partitions bring their own grid with supply pins on TopMetal1, so the straps above only land on them.
define_pdn_grid -name partitions -macro -cells pfb_part -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMS
# Turned a quarter, the SRAMs' Metal4 supply pins run level, so upright TopMetal1 straps cross them.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid srams -layer TopMetal1 -width 3.0 -pitch 16.8 -offset 4.2
add_pdn_connect -grid srams -layers {Metal4 TopMetal1}
add_pdn_connect -grid srams -layers {TopMetal1 TopMetal2}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
report_stage 3_pdn 0
