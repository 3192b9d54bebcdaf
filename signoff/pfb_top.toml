include = "signoff/pfb_top.limits.toml"
design = "designs/pfb_top.json"
patience = 4

[files]
synth = "build/pfb_top/1_synth.v"
def = "build/pfb_top/final.def"
gds = "build/pfb_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pfb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfb_top_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name = "pfb_part"
lef = "build/pfb_part/views/pfb_part.lef"
gds = "build/pfb_part/final.gds"
lib = { slow = "build/pfb_part/views/pfb_part_slow.lib", typical = "build/pfb_part/views/pfb_part_typ.lib", fast = "build/pfb_part/views/pfb_part_fast.lib" }
report = "build/signoff/pfb_part/report.json"

# POWER
[power]
workload = "test=workload"
from_ns = "stream_from_ns"
to_ns = "stream_to_ns"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties the scan outputs low"

# COVERAGE
[[coverage.exclude]]
module = "top_bist"
text = ["default: ;"]
reason = "the BIST group clock runs only while BIST is starting or busy, and IDLE is entered on the edge that ends it, so the sequence register is clocked in IDLE only through the gate's test enable, which scan_en and scan_mode hold low in function"

[[coverage.exclude]]
module = "top_reorder"
text = ["if (tag_count == 2'd1) begin"]
reason = "a sweep's tag is held from its start (cycle 2) to the capture of its block's first FFT output (cycle 87), 85 cycles, and computed sweeps start at least 64 cycles apart, so when one tag leaves as another arrives no third is held"
