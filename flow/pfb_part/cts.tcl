source flow/pfb_part/setup.tcl
load_stage 4_place

# CLOCK TREE
# Not built yet. This stage stops here so that no later step takes an unbuilt tree for a finished one.
error "clock tree stage of $design is not written yet"
