# Arran-BPU top level, with the four camera partitions as hardened blocks
include = "signoff/arran_bpu.limits.toml"
design = "designs/arran_bpu.json"

# The partition's views: the early ones from its placement (views), which CI builds, or the
# routed partition's (handoff), which the top's full sign-off reads: -D partition_views=handoff.
[vars]
partition_views = "views"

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
lef = "build/arran_cam/$partition_views/arran_cam.lef"
gds = "build/arran_cam/final.gds"

[macro.lib]
slow = "build/arran_cam/$partition_views/arran_cam_slow.lib"
typical = "build/arran_cam/$partition_views/arran_cam_typical.lib"
fast = "build/arran_cam/$partition_views/arran_cam_fast.lib"

# Resets
# Each reset enters its domains through two-flop synchronizers. rst_n also masks the point and
# readout handshakes at once, so that no transfer is taken while it is asserted. The registers
# behind those masks stay in synchronous reset until three clk edges after rst_n rises, and are
# cleared three edges after it falls, so a capture that goes metastable is always overwritten.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ingress.*", "u_hist_readout.*"]
modes = ["func", "bist"]
reason = "the masked handshakes reach registers that stay in synchronous reset across both edges of rst_n"

# rst_n also clears the TAP's mode register and tap_tdo straight from the pin, and they stay
# clear until the reset synchronizer on tap_tck releases them, so their own release meets no
# changing input.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_tap.*"]
modes = ["func", "bist"]
reason = "asynchronous clear of the TAP's mode register and tap_tdo, held clear until the synchronized release"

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
from = ["bist_done_all"]
reason = "the five controllers' done flags, joined in a clk register and synchronized into tap_tck"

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
# In func and bist the scan inputs reach only partition scan-in pins, which scan_en holds off.
# The equivalence check of the stitched partition with scan_en at 0 shows that they change
# nothing there.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_cam*.scan_in"]
modes = ["func", "bist"]
reason = "scan inputs, held off by scan_en outside shift"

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
# footprint on the M9 straps of its net. The feed points below are printed by
# signoff/bump_sources.py from the top's settings.
[power]
mode = "func"
sources.VDD = [
    ["M9", 28.0, 17.0], ["M9", 28.0, 21.0], ["M9", 28.0, 25.0], ["M9", 28.0, 29.0],
    ["M9", 28.0, 33.0], ["M9", 28.0, 117.0], ["M9", 28.0, 121.0], ["M9", 28.0, 125.0],
    ["M9", 28.0, 129.0], ["M9", 28.0, 133.0], ["M9", 28.0, 217.0], ["M9", 28.0, 221.0],
    ["M9", 28.0, 225.0], ["M9", 28.0, 229.0], ["M9", 28.0, 233.0], ["M9", 28.0, 317.0],
    ["M9", 28.0, 321.0], ["M9", 28.0, 325.0], ["M9", 28.0, 329.0], ["M9", 28.0, 333.0],
    ["M9", 78.0, 67.0], ["M9", 78.0, 71.0], ["M9", 78.0, 75.0], ["M9", 78.0, 79.0],
    ["M9", 78.0, 83.0], ["M9", 78.0, 167.0], ["M9", 78.0, 171.0], ["M9", 78.0, 175.0],
    ["M9", 78.0, 179.0], ["M9", 78.0, 183.0], ["M9", 78.0, 267.0], ["M9", 78.0, 271.0],
    ["M9", 78.0, 275.0], ["M9", 78.0, 279.0], ["M9", 78.0, 283.0], ["M9", 78.0, 367.0],
    ["M9", 78.0, 371.0], ["M9", 78.0, 375.0], ["M9", 128.0, 17.0], ["M9", 128.0, 21.0],
    ["M9", 128.0, 25.0], ["M9", 128.0, 29.0], ["M9", 128.0, 33.0], ["M9", 128.0, 117.0],
    ["M9", 128.0, 121.0], ["M9", 128.0, 125.0], ["M9", 128.0, 129.0], ["M9", 128.0, 133.0],
    ["M9", 128.0, 217.0], ["M9", 128.0, 221.0], ["M9", 128.0, 225.0], ["M9", 128.0, 229.0],
    ["M9", 128.0, 233.0], ["M9", 128.0, 317.0], ["M9", 128.0, 321.0], ["M9", 128.0, 325.0],
    ["M9", 128.0, 329.0], ["M9", 128.0, 333.0], ["M9", 178.0, 67.0], ["M9", 178.0, 71.0],
    ["M9", 178.0, 75.0], ["M9", 178.0, 79.0], ["M9", 178.0, 83.0], ["M9", 178.0, 167.0],
    ["M9", 178.0, 171.0], ["M9", 178.0, 175.0], ["M9", 178.0, 179.0], ["M9", 178.0, 183.0],
    ["M9", 178.0, 267.0], ["M9", 178.0, 271.0], ["M9", 178.0, 275.0], ["M9", 178.0, 279.0],
    ["M9", 178.0, 283.0], ["M9", 178.0, 367.0], ["M9", 178.0, 371.0], ["M9", 178.0, 375.0],
    ["M9", 228.0, 17.0], ["M9", 228.0, 21.0], ["M9", 228.0, 25.0], ["M9", 228.0, 29.0],
    ["M9", 228.0, 33.0], ["M9", 228.0, 117.0], ["M9", 228.0, 121.0], ["M9", 228.0, 125.0],
    ["M9", 228.0, 129.0], ["M9", 228.0, 133.0], ["M9", 228.0, 217.0], ["M9", 228.0, 221.0],
    ["M9", 228.0, 225.0], ["M9", 228.0, 229.0], ["M9", 228.0, 233.0], ["M9", 228.0, 317.0],
    ["M9", 228.0, 321.0], ["M9", 228.0, 325.0], ["M9", 228.0, 329.0], ["M9", 228.0, 333.0],
    ["M9", 278.0, 67.0], ["M9", 278.0, 71.0], ["M9", 278.0, 75.0], ["M9", 278.0, 79.0],
    ["M9", 278.0, 83.0], ["M9", 278.0, 167.0], ["M9", 278.0, 171.0], ["M9", 278.0, 175.0],
    ["M9", 278.0, 179.0], ["M9", 278.0, 183.0], ["M9", 278.0, 267.0], ["M9", 278.0, 271.0],
    ["M9", 278.0, 275.0], ["M9", 278.0, 279.0], ["M9", 278.0, 283.0], ["M9", 278.0, 367.0],
    ["M9", 278.0, 371.0], ["M9", 278.0, 375.0], ["M9", 328.0, 17.0], ["M9", 328.0, 21.0],
    ["M9", 328.0, 25.0], ["M9", 328.0, 29.0], ["M9", 328.0, 33.0], ["M9", 328.0, 117.0],
    ["M9", 328.0, 121.0], ["M9", 328.0, 125.0], ["M9", 328.0, 129.0], ["M9", 328.0, 133.0],
    ["M9", 328.0, 217.0], ["M9", 328.0, 221.0], ["M9", 328.0, 225.0], ["M9", 328.0, 229.0],
    ["M9", 328.0, 233.0], ["M9", 328.0, 317.0], ["M9", 328.0, 321.0], ["M9", 328.0, 325.0],
    ["M9", 328.0, 329.0], ["M9", 328.0, 333.0], ["M9", 378.0, 67.0], ["M9", 378.0, 71.0],
    ["M9", 378.0, 75.0], ["M9", 378.0, 79.0], ["M9", 378.0, 83.0], ["M9", 378.0, 167.0],
    ["M9", 378.0, 171.0], ["M9", 378.0, 175.0], ["M9", 378.0, 179.0], ["M9", 378.0, 183.0],
    ["M9", 378.0, 267.0], ["M9", 378.0, 271.0], ["M9", 378.0, 275.0], ["M9", 378.0, 279.0],
    ["M9", 378.0, 283.0], ["M9", 378.0, 367.0], ["M9", 378.0, 371.0], ["M9", 378.0, 375.0],
    ["M9", 428.0, 17.0], ["M9", 428.0, 21.0], ["M9", 428.0, 25.0], ["M9", 428.0, 29.0],
    ["M9", 428.0, 33.0], ["M9", 428.0, 117.0], ["M9", 428.0, 121.0], ["M9", 428.0, 125.0],
    ["M9", 428.0, 129.0], ["M9", 428.0, 133.0], ["M9", 428.0, 217.0], ["M9", 428.0, 221.0],
    ["M9", 428.0, 225.0], ["M9", 428.0, 229.0], ["M9", 428.0, 233.0], ["M9", 428.0, 317.0],
    ["M9", 428.0, 321.0], ["M9", 428.0, 325.0], ["M9", 428.0, 329.0], ["M9", 428.0, 333.0],
    ["M9", 478.0, 67.0], ["M9", 478.0, 71.0], ["M9", 478.0, 75.0], ["M9", 478.0, 79.0],
    ["M9", 478.0, 83.0], ["M9", 478.0, 167.0], ["M9", 478.0, 171.0], ["M9", 478.0, 175.0],
    ["M9", 478.0, 179.0], ["M9", 478.0, 183.0], ["M9", 478.0, 267.0], ["M9", 478.0, 271.0],
    ["M9", 478.0, 275.0], ["M9", 478.0, 279.0], ["M9", 478.0, 283.0], ["M9", 478.0, 367.0],
    ["M9", 478.0, 371.0], ["M9", 478.0, 375.0], ["M9", 528.0, 17.0], ["M9", 528.0, 21.0],
    ["M9", 528.0, 25.0], ["M9", 528.0, 29.0], ["M9", 528.0, 33.0], ["M9", 528.0, 117.0],
    ["M9", 528.0, 121.0], ["M9", 528.0, 125.0], ["M9", 528.0, 129.0], ["M9", 528.0, 133.0],
    ["M9", 528.0, 217.0], ["M9", 528.0, 221.0], ["M9", 528.0, 225.0], ["M9", 528.0, 229.0],
    ["M9", 528.0, 233.0], ["M9", 528.0, 317.0], ["M9", 528.0, 321.0], ["M9", 528.0, 325.0],
    ["M9", 528.0, 329.0], ["M9", 528.0, 333.0],
]
sources.VSS = [
    ["M9", 22.0, 67.0], ["M9", 22.0, 71.0], ["M9", 22.0, 75.0], ["M9", 22.0, 79.0],
    ["M9", 22.0, 83.0], ["M9", 22.0, 167.0], ["M9", 22.0, 171.0], ["M9", 22.0, 175.0],
    ["M9", 22.0, 179.0], ["M9", 22.0, 183.0], ["M9", 22.0, 267.0], ["M9", 22.0, 271.0],
    ["M9", 22.0, 275.0], ["M9", 22.0, 279.0], ["M9", 22.0, 283.0], ["M9", 22.0, 367.0],
    ["M9", 22.0, 371.0], ["M9", 22.0, 375.0], ["M9", 72.0, 17.0], ["M9", 72.0, 21.0],
    ["M9", 72.0, 25.0], ["M9", 72.0, 29.0], ["M9", 72.0, 33.0], ["M9", 72.0, 117.0],
    ["M9", 72.0, 121.0], ["M9", 72.0, 125.0], ["M9", 72.0, 129.0], ["M9", 72.0, 133.0],
    ["M9", 72.0, 217.0], ["M9", 72.0, 221.0], ["M9", 72.0, 225.0], ["M9", 72.0, 229.0],
    ["M9", 72.0, 233.0], ["M9", 72.0, 317.0], ["M9", 72.0, 321.0], ["M9", 72.0, 325.0],
    ["M9", 72.0, 329.0], ["M9", 72.0, 333.0], ["M9", 122.0, 67.0], ["M9", 122.0, 71.0],
    ["M9", 122.0, 75.0], ["M9", 122.0, 79.0], ["M9", 122.0, 83.0], ["M9", 122.0, 167.0],
    ["M9", 122.0, 171.0], ["M9", 122.0, 175.0], ["M9", 122.0, 179.0], ["M9", 122.0, 183.0],
    ["M9", 122.0, 267.0], ["M9", 122.0, 271.0], ["M9", 122.0, 275.0], ["M9", 122.0, 279.0],
    ["M9", 122.0, 283.0], ["M9", 122.0, 367.0], ["M9", 122.0, 371.0], ["M9", 122.0, 375.0],
    ["M9", 172.0, 17.0], ["M9", 172.0, 21.0], ["M9", 172.0, 25.0], ["M9", 172.0, 29.0],
    ["M9", 172.0, 33.0], ["M9", 172.0, 117.0], ["M9", 172.0, 121.0], ["M9", 172.0, 125.0],
    ["M9", 172.0, 129.0], ["M9", 172.0, 133.0], ["M9", 172.0, 217.0], ["M9", 172.0, 221.0],
    ["M9", 172.0, 225.0], ["M9", 172.0, 229.0], ["M9", 172.0, 233.0], ["M9", 172.0, 317.0],
    ["M9", 172.0, 321.0], ["M9", 172.0, 325.0], ["M9", 172.0, 329.0], ["M9", 172.0, 333.0],
    ["M9", 222.0, 67.0], ["M9", 222.0, 71.0], ["M9", 222.0, 75.0], ["M9", 222.0, 79.0],
    ["M9", 222.0, 83.0], ["M9", 222.0, 167.0], ["M9", 222.0, 171.0], ["M9", 222.0, 175.0],
    ["M9", 222.0, 179.0], ["M9", 222.0, 183.0], ["M9", 222.0, 267.0], ["M9", 222.0, 271.0],
    ["M9", 222.0, 275.0], ["M9", 222.0, 279.0], ["M9", 222.0, 283.0], ["M9", 222.0, 367.0],
    ["M9", 222.0, 371.0], ["M9", 222.0, 375.0], ["M9", 272.0, 17.0], ["M9", 272.0, 21.0],
    ["M9", 272.0, 25.0], ["M9", 272.0, 29.0], ["M9", 272.0, 33.0], ["M9", 272.0, 117.0],
    ["M9", 272.0, 121.0], ["M9", 272.0, 125.0], ["M9", 272.0, 129.0], ["M9", 272.0, 133.0],
    ["M9", 272.0, 217.0], ["M9", 272.0, 221.0], ["M9", 272.0, 225.0], ["M9", 272.0, 229.0],
    ["M9", 272.0, 233.0], ["M9", 272.0, 317.0], ["M9", 272.0, 321.0], ["M9", 272.0, 325.0],
    ["M9", 272.0, 329.0], ["M9", 272.0, 333.0], ["M9", 322.0, 67.0], ["M9", 322.0, 71.0],
    ["M9", 322.0, 75.0], ["M9", 322.0, 79.0], ["M9", 322.0, 83.0], ["M9", 322.0, 167.0],
    ["M9", 322.0, 171.0], ["M9", 322.0, 175.0], ["M9", 322.0, 179.0], ["M9", 322.0, 183.0],
    ["M9", 322.0, 267.0], ["M9", 322.0, 271.0], ["M9", 322.0, 275.0], ["M9", 322.0, 279.0],
    ["M9", 322.0, 283.0], ["M9", 322.0, 367.0], ["M9", 322.0, 371.0], ["M9", 322.0, 375.0],
    ["M9", 372.0, 17.0], ["M9", 372.0, 21.0], ["M9", 372.0, 25.0], ["M9", 372.0, 29.0],
    ["M9", 372.0, 33.0], ["M9", 372.0, 117.0], ["M9", 372.0, 121.0], ["M9", 372.0, 125.0],
    ["M9", 372.0, 129.0], ["M9", 372.0, 133.0], ["M9", 372.0, 217.0], ["M9", 372.0, 221.0],
    ["M9", 372.0, 225.0], ["M9", 372.0, 229.0], ["M9", 372.0, 233.0], ["M9", 372.0, 317.0],
    ["M9", 372.0, 321.0], ["M9", 372.0, 325.0], ["M9", 372.0, 329.0], ["M9", 372.0, 333.0],
    ["M9", 422.0, 67.0], ["M9", 422.0, 71.0], ["M9", 422.0, 75.0], ["M9", 422.0, 79.0],
    ["M9", 422.0, 83.0], ["M9", 422.0, 167.0], ["M9", 422.0, 171.0], ["M9", 422.0, 175.0],
    ["M9", 422.0, 179.0], ["M9", 422.0, 183.0], ["M9", 422.0, 267.0], ["M9", 422.0, 271.0],
    ["M9", 422.0, 275.0], ["M9", 422.0, 279.0], ["M9", 422.0, 283.0], ["M9", 422.0, 367.0],
    ["M9", 422.0, 371.0], ["M9", 422.0, 375.0], ["M9", 472.0, 17.0], ["M9", 472.0, 21.0],
    ["M9", 472.0, 25.0], ["M9", 472.0, 29.0], ["M9", 472.0, 33.0], ["M9", 472.0, 117.0],
    ["M9", 472.0, 121.0], ["M9", 472.0, 125.0], ["M9", 472.0, 129.0], ["M9", 472.0, 133.0],
    ["M9", 472.0, 217.0], ["M9", 472.0, 221.0], ["M9", 472.0, 225.0], ["M9", 472.0, 229.0],
    ["M9", 472.0, 233.0], ["M9", 472.0, 317.0], ["M9", 472.0, 321.0], ["M9", 472.0, 325.0],
    ["M9", 472.0, 329.0], ["M9", 472.0, 333.0], ["M9", 522.0, 67.0], ["M9", 522.0, 71.0],
    ["M9", 522.0, 75.0], ["M9", 522.0, 79.0], ["M9", 522.0, 83.0], ["M9", 522.0, 167.0],
    ["M9", 522.0, 171.0], ["M9", 522.0, 175.0], ["M9", 522.0, 179.0], ["M9", 522.0, 183.0],
    ["M9", 522.0, 267.0], ["M9", 522.0, 271.0], ["M9", 522.0, 275.0], ["M9", 522.0, 279.0],
    ["M9", 522.0, 283.0], ["M9", 522.0, 367.0], ["M9", 522.0, 371.0], ["M9", 522.0, 375.0],
]
