# PFB_PART, 140 MHZ GRADE
include = ["signoff/pfb_part.limits.toml", "signoff/pfb_part.common.toml"]
design = "designs/pfb_part.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pfb_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfb_part_shift.sdc"]

# Release 2.0 target for each partition at the workload, with addressed FFT delay lines in the partition.
[[goal]]
figure = "power_mw"
max = 42.0
