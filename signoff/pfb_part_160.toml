# PFB_PART, 160 MHZ GRADE
include = ["signoff/pfb_part_160.limits.toml", "signoff/pfb_part.common.toml"]
design = "designs/pfb_part_160.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pfb_part_func160.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfb_part_shift.sdc"]
