source flow/pfb_top/setup.tcl

# ECO
# No change has been asked for on a frozen database yet.
error "no ECO is defined for $design"
