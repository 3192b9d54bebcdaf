# SHARED BY BOTH GRADES
# Each grade names the partition report of its own grade.

[files]
synth = "build/pfb_top/1_synth.v"
def = "build/pfb_top/final.def"
gds = "build/pfb_top/final.gds"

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

# POWER
[power]
workload = "test=workload"
from_ns = "stream_from_ns"
to_ns = "stream_to_ns"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_part*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties the scan outputs low, and the top's segments are inserted ahead of each partition's scan inputs, which only shift (scan_en high) reads"

# COVERAGE
[[coverage.exclude]]
module = "top_bist"
text = ["default: ;"]
reason = "the BIST group clock runs only while BIST is starting or busy, and IDLE is entered on the edge that ends it, so the sequence register is clocked in IDLE only through the gate's test enable, which scan_en and scan_mode hold low in function"

[[coverage.exclude]]
module = "top_reorder"
text = ["if (tag_count == 2'd1) begin"]
reason = "a sweep's tag is held from its start (cycle 2) to the capture of its block's first FFT output (cycle 87), 85 cycles, and computed sweeps start at least 64 cycles apart, so when one tag leaves as another arrives no third is held"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_link.ctl_ack", "u_ring.u_link.ctl_req", "u_ring.u_link.stat_ack", "u_ring.u_link.stat_req"]
reason = "request and acknowledge toggles of the top ring node's two handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_ring_sync.stage1", "u_reset.u_core_ring_sync.stage2", "u_reset.u_core_sync.stage1", "u_reset.u_core_sync.stage2"]
modes = ["func"]
reason = "the core reset pin reaches only a two-stage synchronizer on clk and one on ring_clk; the clk one clears and releases one distribution register per destination, so those are timed on clk by recovery and removal"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.ring_stage1"]
modes = ["func"]
reason = "the ring reset pin reaches only a two-stage synchronizer on ring_clk whose second stage has no reset, so it asserts and releases on ring_clk edges; the top's ring input registers and one distribution register per ring node sample it on the same edge over timed paths"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_link.stat_hold"]
to = ["u_ring.u_link.stat_snap"]
reason = "status held in clk and loaded into ring_clk only once its request toggle has passed the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_link.ctl_hold"]
reason = "control held in ring_clk and taken into clk (control copies and one-cycle commands) only once its request toggle has passed the synchronizer"

[[crossing]]
scheme = "other"
from = ["u_reset.part_rst_n"]
to = ["u_part*.rst_n"]
modes = ["func"]
reason = "each partition's reset pin takes the top's synchronized core reset from its own distribution register on clk; inside the partition it is timed by recovery and removal on clk, and the partition's own run checks its crossing into ring_clk"
