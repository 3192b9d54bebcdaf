# SHARED BY BOTH GRADES

[files]
synth = "build/pfb_part/1_synth.v"
def = "build/pfb_part/final.def"
gds = "build/pfb_part/final.gds"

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_link.ctl_ack", "u_ring.u_link.ctl_req", "u_ring.u_link.stat_ack", "u_ring.u_link.stat_req"]
reason = "request and acknowledge toggles of the ring node's two handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ring.u_core_reset.stage1", "u_ring.u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset reaches ring_clk through its own reset synchronizer, which holds the ring side of both handshakes idle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_link.stat_hold"]
to = ["u_ring.u_link.stat_snap"]
reason = "status held in clk and loaded into ring_clk only once its request toggle has passed the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_link.ctl_hold"]
to = ["u_ring.clear_status", "u_ring.lane_mute"]
reason = "control held in ring_clk and loaded into clk only once its request toggle has passed the synchronizer"

# POWER
# The workload run loads the coefficients for most of its time, so power is taken over its streaming window.
[power]
workload = "test=workload"
from_ns = "stream_from_ns"
to_ns = "stream_to_ns"
