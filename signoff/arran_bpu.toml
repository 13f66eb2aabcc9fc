# Arran-BPU top level, with the four camera partitions as hardened blocks
include = "signoff/arran_bpu.limits.toml"
design = "designs/arran_bpu.json"

[files]
synth = "build/arran_bpu/synth/netlist.v"
def = "build/arran_bpu/final.def"
gds = "build/arran_bpu/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/arran_bpu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arran_bpu/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/arran_bpu/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/arran_bpu/bist.sdc"]

# Port budgets
# The scan ports keep the tester's share of the period in the functional modes too, where
# they reach only scan inputs that scan_en holds.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "arran_cam"
lef = "build/arran_cam/views/arran_cam.lef"
gds = "build/arran_cam/final.gds"

[macro.lib]
slow = "build/arran_cam/views/arran_cam_slow.lib"
typical = "build/arran_cam/views/arran_cam_typical.lib"
fast = "build/arran_cam/views/arran_cam_fast.lib"

# Resets
# Each reset enters its domains through two-flop synchronizers. rst_n also masks the point and
# readout handshakes at once, so that no transfer is taken while it is asserted. The registers
# behind those masks stay in synchronous reset until two clk edges after rst_n rises, and are
# cleared two edges after it falls, so a capture that goes metastable is always overwritten.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ingress.*", "u_hist_readout.*"]
modes = ["func", "bist"]
reason = "the masked handshakes reach registers that stay in synchronous reset across both edges of rst_n"

[[crossing]]
scheme = "reset"
from = ["rst_n", "npu_rst_n"]
modes = ["func", "bist"]
reason = "two-flop synchronizers into clk and npu_clk, and a reset synchronizer into tap_tck"

# In scan the tester holds rst_n and npu_rst_n high and sets the synchronized resets through
# the chains, so the raw resets do not move during shift or capture.
[[crossing]]
scheme = "static"
from = ["rst_n", "npu_rst_n"]
modes = ["shift", "capture"]
reason = "held high by the tester in scan, while the synchronized resets are loaded through the chains"

# The TAP controller resets straight from tap_trst_n. The tester releases it with tap_tms high,
# and with tap_tms high Test-Logic-Reset is also the next state, so a release near a tap_tck
# edge leaves the controller and the instruction register where the reset put them.
[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "IEEE 1149.1 reset, released with tap_tms high, so the controller stays in Test-Logic-Reset"

# Test controls
# test_mode needs no entry, since every mode holds it by case analysis on its buffer.
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_mode_tck"]
reason = "BIST_RUN level, synchronized into clk before it reaches the BIST multiplexers and controllers"

# BIST results into the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_cam*.bist_done", "u_hist_mbist.bist_done"]
reason = "done flags of the five controllers, each set once per run, joined and synchronized into tap_tck"

[[crossing]]
scheme = "qualified"
from = [
    "u_cam*.bist_fail", "u_cam*.bist_signature",
    "u_hist_mbist.bist_fail", "u_hist_mbist.u_misr.signature",
]
reason = "held once every controller is done, and captured by the TAP only after the done flag has crossed"

# Map queue
[[crossing]]
scheme = "synchroniser"
from = ["u_map_path.u_fifo.write_gray", "u_map_path.u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per push or pop"

[[crossing]]
scheme = "synchroniser"
from = ["u_map_path.u_dist.flush_request", "u_map_path.u_npu.flush_ack"]
reason = "flush request and acknowledge, levels held until the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["u_map_path.u_fifo.storage"]
reason = "a FIFO word is read only after the write pointer that covers it has crossed into clk"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into chains after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes between npu_clk and clk flops"

# Power
# The top is fed from bumps on a 50 um array, VDD and VSS alternating, each over its pad's
# footprint on the M9 straps. Their feed points follow the top's grid, so they are listed
# with its first routed layout.
[power]
mode = "func"
