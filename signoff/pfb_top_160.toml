# PFB_TOP, 160 MHZ GRADE
include = ["signoff/pfb_top_160.limits.toml", "signoff/pfb_top.common.toml", "signoff/pfb_top_$feed.sources.toml"]
design = "designs/pfb_top_160.json"

[vars]
# Which ends of the TopMetal2 straps feed the IR drop: "both" for sign-off, "west" (by -D feed=west, with an
# output folder of its own) for the case of a chip that joins one side only. The source lists are written from
# the routed DEF by scripts/power_sources.py (make power-sources).
feed = "both"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pfb_top_func160.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfb_top_shift.sdc"]

[[macro]]
name = "pfb_part"
lef = "build/pfb_part/views/pfb_part.lef"
gds = "build/pfb_part/final.gds"
lib = { slow = "build/pfb_part/views/pfb_part_slow.lib", typical = "build/pfb_part/views/pfb_part_typ.lib", fast = "build/pfb_part/views/pfb_part_fast.lib" }
report = "build/signoff/pfb_part_160/report.json"
