include = "signoff/pfb_part.limits.toml"
design = "designs/pfb_part.json"

[files]
synth = "build/pfb_part/1_synth.v"
def = "build/pfb_part/final.def"
gds = "build/pfb_part/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pfb_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfb_part_shift.sdc"]

# PORTS
# Most ports are registered beside the pin on both sides of the boundary, so each side owns half the period
# of the port's clock (ring_* and scan bit 2 on ring_clk, the rest on clk). Resets, scan and the ring wires
# take the same split.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties the scan outputs low"
