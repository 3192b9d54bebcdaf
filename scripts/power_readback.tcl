# ONE-INSTANCE WRAPPER
read_liberty $::env(VIEW)
set wrapper [file join $::env(WORK_DIR) power_wrapper.v]
set file [open $wrapper w]
puts $file "module power_wrapper (input clk, input ring_clk);"
puts $file "    pfb_top u_block (.clk(clk), .ring_clk(ring_clk));"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design power_wrapper
set block [get_cells u_block]
set scene [sta::cmd_scene]

# Every input but the clock in question stays still.
set_power_activity -input -activity 0

# EACH CLOCK ALONE
# A clock pin is charged at both of its transitions in a cycle, so the internal power of the block times the
# period is the energy per cycle that the view holds for that pin.
foreach {clock period} [list clk $::env(CLK_PERIOD) ring_clk $::env(RING_PERIOD)] {
    create_clock -name $clock -period $period [get_ports $clock]
    lassign [sta::instance_power $block $scene] internal switching leakage
    puts [format "READBACK %s energy_pj %.6f leakage_mw %.9f switching_mw %.9f" $clock \
        [expr {$internal * $period * 1e3}] [expr {$leakage * 1e3}] [expr {$switching * 1e3}]]
    delete_clock [get_clocks $clock]
}
puts "POWER READBACK DONE"
