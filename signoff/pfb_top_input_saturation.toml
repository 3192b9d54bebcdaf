include = ["signoff/pfb_top.limits.toml", "signoff/pfb_top_$feed.sources.toml"]
design = "eco/input_saturation/pfb_top.json"
patience = 4

[vars]
# Which ends of the TopMetal2 straps feed the IR drop, as in pfb_top.toml.
feed = "both"

# RELEASE 1.2
# The routed 1.1 top edited by a functional ECO (flow/pfb_top/eco_input_saturation.tcl) that adds the per-input
# saturation bits. The design is the 1.1 sources with the patches under eco/input_saturation/ applied (make
# eco-source), and the reference of the equivalence check is the synthesis of the patched top.
[files]
synth = "build/pfb_top_input_saturation/1_synth.v"
def = "build/pfb_top_input_saturation/final.def"
gds = "build/pfb_top_input_saturation/final.gds"

[frozen]
start = "build/pfb_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The names are those of the top's synthesis in the build, as the patch's record (build/pfb_top_input_saturation/
# patch.txt, "cells removed") lists them. The top's synthesis reads the partition's slow Liberty view, so a new
# partition layout renumbers the top's gates: release 1.2 removed _06363_ to _06372_, release 2.0 the same four
# a22oi and inv pairs as _06397_ to _06404_.
except = ["_06397_", "_06398_", "_06399_", "_06400_", "_06401_", "_06402_", "_06403_", "_06404_"]
reason = "the eight gates _06397_ to _06404_ formed the update value of segment bits 35 to 38, which the patch replaces (they read 0 before)"

# ECO TARGETS
# No 1.1 cell moves, and only the eight that the patch replaces are removed. Cells added: the patch's 98 (12
# registers and the 86 gates of their cones, from the patched synthesis), at most one clock leaf buffer for each
# of the three groups of new flops (requantizer, status hold, status snapshot), no scan cell (the splices need
# none), and at most 55 cells that the repair of the new nets adds for the slew, capacitance and fanout limits,
# since the per-input flags run from the lanes' requantization logic in the east column and the channels to the
# status registers in the west column. The derivation is in the release 1.2 record.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_added"
max = 156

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

# Release 2.0 target for the block at the workload, with addressed FFT delay lines in the partition.
[[goal]]
figure = "power_mw"
max = 210.0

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
to = ["u_reset.core_rst_n", "u_reset.part_rst_n", "u_reset.u_core_ring_sync.stage1", "u_reset.u_core_ring_sync.stage2", "u_reset.u_core_sync.stage1", "u_reset.u_core_sync.stage2"]
modes = ["func"]
reason = "the core reset pin is released through a two-stage synchronizer on clk and one on ring_clk, and the clk one feeds one distribution register per destination, all cleared by the pin"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.part_ring_rst_n", "u_reset.ring_node_rst_n", "u_reset.u_ring_sync.stage1", "u_reset.u_ring_sync.stage2"]
modes = ["func"]
reason = "the ring reset pin is released through a two-stage synchronizer on ring_clk that feeds one distribution register per ring node, all cleared by the pin"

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
