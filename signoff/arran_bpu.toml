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
# The drop limit stands at pass-two power, so power is taken over the workload's pass-two
# point stream, which the bench prints as FIGURE lines.
from_ns = "pass2_start_ns"
to_ns = "pass2_end_ns"
sources.VDD = [
    ["M9", 17.24, 17], ["M9", 17.24, 21], ["M9", 17.24, 25], ["M9", 17.24, 29],
    ["M9", 17.24, 33], ["M9", 20.48, 17], ["M9", 20.48, 21], ["M9", 20.48, 25],
    ["M9", 20.48, 29], ["M9", 20.48, 33], ["M9", 24.8, 17], ["M9", 24.8, 21],
    ["M9", 24.8, 25], ["M9", 24.8, 29], ["M9", 24.8, 33], ["M9", 29.12, 17],
    ["M9", 29.12, 21], ["M9", 29.12, 25], ["M9", 29.12, 29], ["M9", 29.12, 33],
    ["M9", 17.24, 117], ["M9", 17.24, 121], ["M9", 17.24, 125], ["M9", 17.24, 129],
    ["M9", 17.24, 133], ["M9", 20.48, 117], ["M9", 20.48, 121], ["M9", 20.48, 125],
    ["M9", 20.48, 129], ["M9", 20.48, 133], ["M9", 24.8, 117], ["M9", 24.8, 121],
    ["M9", 24.8, 125], ["M9", 24.8, 129], ["M9", 24.8, 133], ["M9", 29.12, 117],
    ["M9", 29.12, 121], ["M9", 29.12, 125], ["M9", 29.12, 129], ["M9", 29.12, 133],
    ["M9", 17.24, 217], ["M9", 17.24, 221], ["M9", 17.24, 225], ["M9", 17.24, 229],
    ["M9", 17.24, 233], ["M9", 20.48, 217], ["M9", 20.48, 221], ["M9", 20.48, 225],
    ["M9", 20.48, 229], ["M9", 20.48, 233], ["M9", 24.8, 217], ["M9", 24.8, 221],
    ["M9", 24.8, 225], ["M9", 24.8, 229], ["M9", 24.8, 233], ["M9", 29.12, 217],
    ["M9", 29.12, 221], ["M9", 29.12, 225], ["M9", 29.12, 229], ["M9", 29.12, 233],
    ["M9", 17.24, 317], ["M9", 17.24, 321], ["M9", 17.24, 325], ["M9", 17.24, 329],
    ["M9", 17.24, 333], ["M9", 20.48, 317], ["M9", 20.48, 321], ["M9", 20.48, 325],
    ["M9", 20.48, 329], ["M9", 20.48, 333], ["M9", 24.8, 317], ["M9", 24.8, 321],
    ["M9", 24.8, 325], ["M9", 24.8, 329], ["M9", 24.8, 333], ["M9", 29.12, 317],
    ["M9", 29.12, 321], ["M9", 29.12, 325], ["M9", 29.12, 329], ["M9", 29.12, 333],
    ["M9", 71.24, 67], ["M9", 71.24, 71], ["M9", 71.24, 75], ["M9", 71.24, 79],
    ["M9", 71.24, 83], ["M9", 74.48, 67], ["M9", 74.48, 71], ["M9", 74.48, 75],
    ["M9", 74.48, 79], ["M9", 74.48, 83], ["M9", 78.8, 67], ["M9", 78.8, 71],
    ["M9", 78.8, 75], ["M9", 78.8, 79], ["M9", 78.8, 83], ["M9", 71.24, 167],
    ["M9", 71.24, 171], ["M9", 71.24, 175], ["M9", 71.24, 179], ["M9", 71.24, 183],
    ["M9", 74.48, 167], ["M9", 74.48, 171], ["M9", 74.48, 175], ["M9", 74.48, 179],
    ["M9", 74.48, 183], ["M9", 78.8, 167], ["M9", 78.8, 171], ["M9", 78.8, 175],
    ["M9", 78.8, 179], ["M9", 78.8, 183], ["M9", 71.24, 267], ["M9", 71.24, 271],
    ["M9", 71.24, 275], ["M9", 71.24, 279], ["M9", 71.24, 283], ["M9", 74.48, 267],
    ["M9", 74.48, 271], ["M9", 74.48, 275], ["M9", 74.48, 279], ["M9", 74.48, 283],
    ["M9", 78.8, 267], ["M9", 78.8, 271], ["M9", 78.8, 275], ["M9", 78.8, 279],
    ["M9", 78.8, 283], ["M9", 71.24, 367], ["M9", 71.24, 371], ["M9", 74.48, 367],
    ["M9", 74.48, 371], ["M9", 78.8, 367], ["M9", 78.8, 371], ["M9", 120.92, 17],
    ["M9", 120.92, 21], ["M9", 120.92, 25], ["M9", 120.92, 29], ["M9", 120.92, 33],
    ["M9", 125.24, 17], ["M9", 125.24, 21], ["M9", 125.24, 25], ["M9", 125.24, 29],
    ["M9", 125.24, 33], ["M9", 128.48, 17], ["M9", 128.48, 21], ["M9", 128.48, 25],
    ["M9", 128.48, 29], ["M9", 128.48, 33], ["M9", 132.8, 17], ["M9", 132.8, 21],
    ["M9", 132.8, 25], ["M9", 132.8, 29], ["M9", 132.8, 33], ["M9", 120.92, 117],
    ["M9", 120.92, 121], ["M9", 120.92, 125], ["M9", 120.92, 129], ["M9", 120.92, 133],
    ["M9", 125.24, 117], ["M9", 125.24, 121], ["M9", 125.24, 125], ["M9", 125.24, 129],
    ["M9", 125.24, 133], ["M9", 128.48, 117], ["M9", 128.48, 121], ["M9", 128.48, 125],
    ["M9", 128.48, 129], ["M9", 128.48, 133], ["M9", 132.8, 117], ["M9", 132.8, 121],
    ["M9", 132.8, 125], ["M9", 132.8, 129], ["M9", 132.8, 133], ["M9", 120.92, 217],
    ["M9", 120.92, 221], ["M9", 120.92, 225], ["M9", 120.92, 229], ["M9", 120.92, 233],
    ["M9", 125.24, 217], ["M9", 125.24, 221], ["M9", 125.24, 225], ["M9", 125.24, 229],
    ["M9", 125.24, 233], ["M9", 128.48, 217], ["M9", 128.48, 221], ["M9", 128.48, 225],
    ["M9", 128.48, 229], ["M9", 128.48, 233], ["M9", 132.8, 217], ["M9", 132.8, 221],
    ["M9", 132.8, 225], ["M9", 132.8, 229], ["M9", 132.8, 233], ["M9", 120.92, 317],
    ["M9", 120.92, 321], ["M9", 120.92, 325], ["M9", 120.92, 329], ["M9", 120.92, 333],
    ["M9", 125.24, 317], ["M9", 125.24, 321], ["M9", 125.24, 325], ["M9", 125.24, 329],
    ["M9", 125.24, 333], ["M9", 128.48, 317], ["M9", 128.48, 321], ["M9", 128.48, 325],
    ["M9", 128.48, 329], ["M9", 128.48, 333], ["M9", 132.8, 317], ["M9", 132.8, 321],
    ["M9", 132.8, 325], ["M9", 132.8, 329], ["M9", 132.8, 333], ["M9", 167.36, 67],
    ["M9", 167.36, 71], ["M9", 167.36, 75], ["M9", 167.36, 79], ["M9", 167.36, 83],
    ["M9", 170.6, 67], ["M9", 170.6, 71], ["M9", 170.6, 75], ["M9", 170.6, 79],
    ["M9", 170.6, 83], ["M9", 174.92, 67], ["M9", 174.92, 71], ["M9", 174.92, 75],
    ["M9", 174.92, 79], ["M9", 174.92, 83], ["M9", 179.24, 67], ["M9", 179.24, 71],
    ["M9", 179.24, 75], ["M9", 179.24, 79], ["M9", 179.24, 83], ["M9", 182.48, 67],
    ["M9", 182.48, 71], ["M9", 182.48, 75], ["M9", 182.48, 79], ["M9", 182.48, 83],
    ["M9", 167.36, 167], ["M9", 167.36, 171], ["M9", 167.36, 175], ["M9", 167.36, 179],
    ["M9", 167.36, 183], ["M9", 170.6, 167], ["M9", 170.6, 171], ["M9", 170.6, 175],
    ["M9", 170.6, 179], ["M9", 170.6, 183], ["M9", 174.92, 167], ["M9", 174.92, 171],
    ["M9", 174.92, 175], ["M9", 174.92, 179], ["M9", 174.92, 183], ["M9", 179.24, 167],
    ["M9", 179.24, 171], ["M9", 179.24, 175], ["M9", 179.24, 179], ["M9", 179.24, 183],
    ["M9", 182.48, 167], ["M9", 182.48, 171], ["M9", 182.48, 175], ["M9", 182.48, 179],
    ["M9", 182.48, 183], ["M9", 167.36, 267], ["M9", 167.36, 271], ["M9", 167.36, 275],
    ["M9", 167.36, 279], ["M9", 167.36, 283], ["M9", 170.6, 267], ["M9", 170.6, 271],
    ["M9", 170.6, 275], ["M9", 170.6, 279], ["M9", 170.6, 283], ["M9", 174.92, 267],
    ["M9", 174.92, 271], ["M9", 174.92, 275], ["M9", 174.92, 279], ["M9", 174.92, 283],
    ["M9", 179.24, 267], ["M9", 179.24, 271], ["M9", 179.24, 275], ["M9", 179.24, 279],
    ["M9", 179.24, 283], ["M9", 182.48, 267], ["M9", 182.48, 271], ["M9", 182.48, 275],
    ["M9", 182.48, 279], ["M9", 182.48, 283], ["M9", 167.36, 367], ["M9", 167.36, 371],
    ["M9", 170.6, 367], ["M9", 170.6, 371], ["M9", 174.92, 367], ["M9", 174.92, 371],
    ["M9", 179.24, 367], ["M9", 179.24, 371], ["M9", 182.48, 367], ["M9", 182.48, 371],
    ["M9", 217.04, 17], ["M9", 217.04, 21], ["M9", 217.04, 25], ["M9", 217.04, 29],
    ["M9", 217.04, 33], ["M9", 221.36, 17], ["M9", 221.36, 21], ["M9", 221.36, 25],
    ["M9", 221.36, 29], ["M9", 221.36, 33], ["M9", 224.6, 17], ["M9", 224.6, 21],
    ["M9", 224.6, 25], ["M9", 224.6, 29], ["M9", 224.6, 33], ["M9", 228.92, 17],
    ["M9", 228.92, 21], ["M9", 228.92, 25], ["M9", 228.92, 29], ["M9", 228.92, 33],
    ["M9", 217.04, 117], ["M9", 217.04, 121], ["M9", 217.04, 125], ["M9", 217.04, 129],
    ["M9", 217.04, 133], ["M9", 221.36, 117], ["M9", 221.36, 121], ["M9", 221.36, 125],
    ["M9", 221.36, 129], ["M9", 221.36, 133], ["M9", 224.6, 117], ["M9", 224.6, 121],
    ["M9", 224.6, 125], ["M9", 224.6, 129], ["M9", 224.6, 133], ["M9", 228.92, 117],
    ["M9", 228.92, 121], ["M9", 228.92, 125], ["M9", 228.92, 129], ["M9", 228.92, 133],
    ["M9", 217.04, 217], ["M9", 217.04, 221], ["M9", 217.04, 225], ["M9", 217.04, 229],
    ["M9", 217.04, 233], ["M9", 221.36, 217], ["M9", 221.36, 221], ["M9", 221.36, 225],
    ["M9", 221.36, 229], ["M9", 221.36, 233], ["M9", 224.6, 217], ["M9", 224.6, 221],
    ["M9", 224.6, 225], ["M9", 224.6, 229], ["M9", 224.6, 233], ["M9", 228.92, 217],
    ["M9", 228.92, 221], ["M9", 228.92, 225], ["M9", 228.92, 229], ["M9", 228.92, 233],
    ["M9", 217.04, 317], ["M9", 217.04, 321], ["M9", 217.04, 325], ["M9", 217.04, 329],
    ["M9", 217.04, 333], ["M9", 221.36, 317], ["M9", 221.36, 321], ["M9", 221.36, 325],
    ["M9", 221.36, 329], ["M9", 221.36, 333], ["M9", 224.6, 317], ["M9", 224.6, 321],
    ["M9", 224.6, 325], ["M9", 224.6, 329], ["M9", 224.6, 333], ["M9", 228.92, 317],
    ["M9", 228.92, 321], ["M9", 228.92, 325], ["M9", 228.92, 329], ["M9", 228.92, 333],
    ["M9", 271.04, 67], ["M9", 271.04, 71], ["M9", 271.04, 75], ["M9", 271.04, 79],
    ["M9", 271.04, 83], ["M9", 275.36, 67], ["M9", 275.36, 71], ["M9", 275.36, 75],
    ["M9", 275.36, 79], ["M9", 275.36, 83], ["M9", 278.6, 67], ["M9", 278.6, 71],
    ["M9", 278.6, 75], ["M9", 278.6, 79], ["M9", 278.6, 83], ["M9", 282.92, 67],
    ["M9", 282.92, 71], ["M9", 282.92, 75], ["M9", 282.92, 79], ["M9", 282.92, 83],
    ["M9", 271.04, 167], ["M9", 271.04, 171], ["M9", 271.04, 175], ["M9", 271.04, 179],
    ["M9", 271.04, 183], ["M9", 275.36, 167], ["M9", 275.36, 171], ["M9", 275.36, 175],
    ["M9", 275.36, 179], ["M9", 275.36, 183], ["M9", 278.6, 167], ["M9", 278.6, 171],
    ["M9", 278.6, 175], ["M9", 278.6, 179], ["M9", 278.6, 183], ["M9", 282.92, 167],
    ["M9", 282.92, 171], ["M9", 282.92, 175], ["M9", 282.92, 179], ["M9", 282.92, 183],
    ["M9", 271.04, 267], ["M9", 271.04, 271], ["M9", 271.04, 275], ["M9", 271.04, 279],
    ["M9", 271.04, 283], ["M9", 275.36, 267], ["M9", 275.36, 271], ["M9", 275.36, 275],
    ["M9", 275.36, 279], ["M9", 275.36, 283], ["M9", 278.6, 267], ["M9", 278.6, 271],
    ["M9", 278.6, 275], ["M9", 278.6, 279], ["M9", 278.6, 283], ["M9", 282.92, 267],
    ["M9", 282.92, 271], ["M9", 282.92, 275], ["M9", 282.92, 279], ["M9", 282.92, 283],
    ["M9", 271.04, 367], ["M9", 271.04, 371], ["M9", 275.36, 367], ["M9", 275.36, 371],
    ["M9", 278.6, 367], ["M9", 278.6, 371], ["M9", 282.92, 367], ["M9", 282.92, 371],
    ["M9", 317.48, 17], ["M9", 317.48, 21], ["M9", 317.48, 25], ["M9", 317.48, 29],
    ["M9", 317.48, 33], ["M9", 320.72, 17], ["M9", 320.72, 21], ["M9", 320.72, 25],
    ["M9", 320.72, 29], ["M9", 320.72, 33], ["M9", 325.04, 17], ["M9", 325.04, 21],
    ["M9", 325.04, 25], ["M9", 325.04, 29], ["M9", 325.04, 33], ["M9", 329.36, 17],
    ["M9", 329.36, 21], ["M9", 329.36, 25], ["M9", 329.36, 29], ["M9", 329.36, 33],
    ["M9", 332.6, 17], ["M9", 332.6, 21], ["M9", 332.6, 25], ["M9", 332.6, 29],
    ["M9", 332.6, 33], ["M9", 317.48, 117], ["M9", 317.48, 121], ["M9", 317.48, 125],
    ["M9", 317.48, 129], ["M9", 317.48, 133], ["M9", 320.72, 117], ["M9", 320.72, 121],
    ["M9", 320.72, 125], ["M9", 320.72, 129], ["M9", 320.72, 133], ["M9", 325.04, 117],
    ["M9", 325.04, 121], ["M9", 325.04, 125], ["M9", 325.04, 129], ["M9", 325.04, 133],
    ["M9", 329.36, 117], ["M9", 329.36, 121], ["M9", 329.36, 125], ["M9", 329.36, 129],
    ["M9", 329.36, 133], ["M9", 332.6, 117], ["M9", 332.6, 121], ["M9", 332.6, 125],
    ["M9", 332.6, 129], ["M9", 332.6, 133], ["M9", 317.48, 217], ["M9", 317.48, 221],
    ["M9", 317.48, 225], ["M9", 317.48, 229], ["M9", 317.48, 233], ["M9", 320.72, 217],
    ["M9", 320.72, 221], ["M9", 320.72, 225], ["M9", 320.72, 229], ["M9", 320.72, 233],
    ["M9", 325.04, 217], ["M9", 325.04, 221], ["M9", 325.04, 225], ["M9", 325.04, 229],
    ["M9", 325.04, 233], ["M9", 329.36, 217], ["M9", 329.36, 221], ["M9", 329.36, 225],
    ["M9", 329.36, 229], ["M9", 329.36, 233], ["M9", 332.6, 217], ["M9", 332.6, 221],
    ["M9", 332.6, 225], ["M9", 332.6, 229], ["M9", 332.6, 233], ["M9", 317.48, 317],
    ["M9", 317.48, 321], ["M9", 317.48, 325], ["M9", 317.48, 329], ["M9", 317.48, 333],
    ["M9", 320.72, 317], ["M9", 320.72, 321], ["M9", 320.72, 325], ["M9", 320.72, 329],
    ["M9", 320.72, 333], ["M9", 325.04, 317], ["M9", 325.04, 321], ["M9", 325.04, 325],
    ["M9", 325.04, 329], ["M9", 325.04, 333], ["M9", 329.36, 317], ["M9", 329.36, 321],
    ["M9", 329.36, 325], ["M9", 329.36, 329], ["M9", 329.36, 333], ["M9", 332.6, 317],
    ["M9", 332.6, 321], ["M9", 332.6, 325], ["M9", 332.6, 329], ["M9", 332.6, 333],
    ["M9", 367.16, 67], ["M9", 367.16, 71], ["M9", 367.16, 75], ["M9", 367.16, 79],
    ["M9", 367.16, 83], ["M9", 371.48, 67], ["M9", 371.48, 71], ["M9", 371.48, 75],
    ["M9", 371.48, 79], ["M9", 371.48, 83], ["M9", 374.72, 67], ["M9", 374.72, 71],
    ["M9", 374.72, 75], ["M9", 374.72, 79], ["M9", 374.72, 83], ["M9", 379.04, 67],
    ["M9", 379.04, 71], ["M9", 379.04, 75], ["M9", 379.04, 79], ["M9", 379.04, 83],
    ["M9", 367.16, 167], ["M9", 367.16, 171], ["M9", 367.16, 175], ["M9", 367.16, 179],
    ["M9", 367.16, 183], ["M9", 371.48, 167], ["M9", 371.48, 171], ["M9", 371.48, 175],
    ["M9", 371.48, 179], ["M9", 371.48, 183], ["M9", 374.72, 167], ["M9", 374.72, 171],
    ["M9", 374.72, 175], ["M9", 374.72, 179], ["M9", 374.72, 183], ["M9", 379.04, 167],
    ["M9", 379.04, 171], ["M9", 379.04, 175], ["M9", 379.04, 179], ["M9", 379.04, 183],
    ["M9", 367.16, 267], ["M9", 367.16, 271], ["M9", 367.16, 275], ["M9", 367.16, 279],
    ["M9", 367.16, 283], ["M9", 371.48, 267], ["M9", 371.48, 271], ["M9", 371.48, 275],
    ["M9", 371.48, 279], ["M9", 371.48, 283], ["M9", 374.72, 267], ["M9", 374.72, 271],
    ["M9", 374.72, 275], ["M9", 374.72, 279], ["M9", 374.72, 283], ["M9", 379.04, 267],
    ["M9", 379.04, 271], ["M9", 379.04, 275], ["M9", 379.04, 279], ["M9", 379.04, 283],
    ["M9", 367.16, 367], ["M9", 367.16, 371], ["M9", 371.48, 367], ["M9", 371.48, 371],
    ["M9", 374.72, 367], ["M9", 374.72, 371], ["M9", 379.04, 367], ["M9", 379.04, 371],
    ["M9", 421.16, 17], ["M9", 421.16, 21], ["M9", 421.16, 25], ["M9", 421.16, 29],
    ["M9", 421.16, 33], ["M9", 425.48, 17], ["M9", 425.48, 21], ["M9", 425.48, 25],
    ["M9", 425.48, 29], ["M9", 425.48, 33], ["M9", 428.72, 17], ["M9", 428.72, 21],
    ["M9", 428.72, 25], ["M9", 428.72, 29], ["M9", 428.72, 33], ["M9", 421.16, 117],
    ["M9", 421.16, 121], ["M9", 421.16, 125], ["M9", 421.16, 129], ["M9", 421.16, 133],
    ["M9", 425.48, 117], ["M9", 425.48, 121], ["M9", 425.48, 125], ["M9", 425.48, 129],
    ["M9", 425.48, 133], ["M9", 428.72, 117], ["M9", 428.72, 121], ["M9", 428.72, 125],
    ["M9", 428.72, 129], ["M9", 428.72, 133], ["M9", 421.16, 217], ["M9", 421.16, 221],
    ["M9", 421.16, 225], ["M9", 421.16, 229], ["M9", 421.16, 233], ["M9", 425.48, 217],
    ["M9", 425.48, 221], ["M9", 425.48, 225], ["M9", 425.48, 229], ["M9", 425.48, 233],
    ["M9", 428.72, 217], ["M9", 428.72, 221], ["M9", 428.72, 225], ["M9", 428.72, 229],
    ["M9", 428.72, 233], ["M9", 421.16, 317], ["M9", 421.16, 321], ["M9", 421.16, 325],
    ["M9", 421.16, 329], ["M9", 421.16, 333], ["M9", 425.48, 317], ["M9", 425.48, 321],
    ["M9", 425.48, 325], ["M9", 425.48, 329], ["M9", 425.48, 333], ["M9", 428.72, 317],
    ["M9", 428.72, 321], ["M9", 428.72, 325], ["M9", 428.72, 329], ["M9", 428.72, 333],
    ["M9", 470.84, 67], ["M9", 470.84, 71], ["M9", 470.84, 75], ["M9", 470.84, 79],
    ["M9", 470.84, 83], ["M9", 475.16, 67], ["M9", 475.16, 71], ["M9", 475.16, 75],
    ["M9", 475.16, 79], ["M9", 475.16, 83], ["M9", 479.48, 67], ["M9", 479.48, 71],
    ["M9", 479.48, 75], ["M9", 479.48, 79], ["M9", 479.48, 83], ["M9", 482.72, 67],
    ["M9", 482.72, 71], ["M9", 482.72, 75], ["M9", 482.72, 79], ["M9", 482.72, 83],
    ["M9", 470.84, 167], ["M9", 470.84, 171], ["M9", 470.84, 175], ["M9", 470.84, 179],
    ["M9", 470.84, 183], ["M9", 475.16, 167], ["M9", 475.16, 171], ["M9", 475.16, 175],
    ["M9", 475.16, 179], ["M9", 475.16, 183], ["M9", 479.48, 167], ["M9", 479.48, 171],
    ["M9", 479.48, 175], ["M9", 479.48, 179], ["M9", 479.48, 183], ["M9", 482.72, 167],
    ["M9", 482.72, 171], ["M9", 482.72, 175], ["M9", 482.72, 179], ["M9", 482.72, 183],
    ["M9", 470.84, 267], ["M9", 470.84, 271], ["M9", 470.84, 275], ["M9", 470.84, 279],
    ["M9", 470.84, 283], ["M9", 475.16, 267], ["M9", 475.16, 271], ["M9", 475.16, 275],
    ["M9", 475.16, 279], ["M9", 475.16, 283], ["M9", 479.48, 267], ["M9", 479.48, 271],
    ["M9", 479.48, 275], ["M9", 479.48, 279], ["M9", 479.48, 283], ["M9", 482.72, 267],
    ["M9", 482.72, 271], ["M9", 482.72, 275], ["M9", 482.72, 279], ["M9", 482.72, 283],
    ["M9", 470.84, 367], ["M9", 470.84, 371], ["M9", 475.16, 367], ["M9", 475.16, 371],
    ["M9", 479.48, 367], ["M9", 479.48, 371], ["M9", 482.72, 367], ["M9", 482.72, 371],
    ["M9", 517.28, 17], ["M9", 517.28, 21], ["M9", 517.28, 25], ["M9", 517.28, 29],
    ["M9", 517.28, 33], ["M9", 520.52, 17], ["M9", 520.52, 21], ["M9", 520.52, 25],
    ["M9", 520.52, 29], ["M9", 520.52, 33], ["M9", 524.84, 17], ["M9", 524.84, 21],
    ["M9", 524.84, 25], ["M9", 524.84, 29], ["M9", 524.84, 33], ["M9", 529.16, 17],
    ["M9", 529.16, 21], ["M9", 529.16, 25], ["M9", 529.16, 29], ["M9", 529.16, 33],
    ["M9", 517.28, 117], ["M9", 517.28, 121], ["M9", 517.28, 125], ["M9", 517.28, 129],
    ["M9", 517.28, 133], ["M9", 520.52, 117], ["M9", 520.52, 121], ["M9", 520.52, 125],
    ["M9", 520.52, 129], ["M9", 520.52, 133], ["M9", 524.84, 117], ["M9", 524.84, 121],
    ["M9", 524.84, 125], ["M9", 524.84, 129], ["M9", 524.84, 133], ["M9", 529.16, 117],
    ["M9", 529.16, 121], ["M9", 529.16, 125], ["M9", 529.16, 129], ["M9", 529.16, 133],
    ["M9", 517.28, 217], ["M9", 517.28, 221], ["M9", 517.28, 225], ["M9", 517.28, 229],
    ["M9", 517.28, 233], ["M9", 520.52, 217], ["M9", 520.52, 221], ["M9", 520.52, 225],
    ["M9", 520.52, 229], ["M9", 520.52, 233], ["M9", 524.84, 217], ["M9", 524.84, 221],
    ["M9", 524.84, 225], ["M9", 524.84, 229], ["M9", 524.84, 233], ["M9", 529.16, 217],
    ["M9", 529.16, 221], ["M9", 529.16, 225], ["M9", 529.16, 229], ["M9", 529.16, 233],
    ["M9", 517.28, 317], ["M9", 517.28, 321], ["M9", 517.28, 325], ["M9", 517.28, 329],
    ["M9", 517.28, 333], ["M9", 520.52, 317], ["M9", 520.52, 321], ["M9", 520.52, 325],
    ["M9", 520.52, 329], ["M9", 520.52, 333], ["M9", 524.84, 317], ["M9", 524.84, 321],
    ["M9", 524.84, 325], ["M9", 524.84, 329], ["M9", 524.84, 333], ["M9", 529.16, 317],
    ["M9", 529.16, 321], ["M9", 529.16, 325], ["M9", 529.16, 329], ["M9", 529.16, 333],
]
sources.VSS = [
    ["M9", 21.02, 67], ["M9", 21.02, 71], ["M9", 21.02, 75], ["M9", 21.02, 79],
    ["M9", 21.02, 83], ["M9", 25.34, 67], ["M9", 25.34, 71], ["M9", 25.34, 75],
    ["M9", 25.34, 79], ["M9", 25.34, 83], ["M9", 28.58, 67], ["M9", 28.58, 71],
    ["M9", 28.58, 75], ["M9", 28.58, 79], ["M9", 28.58, 83], ["M9", 32.9, 67],
    ["M9", 32.9, 71], ["M9", 32.9, 75], ["M9", 32.9, 79], ["M9", 32.9, 83],
    ["M9", 21.02, 167], ["M9", 21.02, 171], ["M9", 21.02, 175], ["M9", 21.02, 179],
    ["M9", 21.02, 183], ["M9", 25.34, 167], ["M9", 25.34, 171], ["M9", 25.34, 175],
    ["M9", 25.34, 179], ["M9", 25.34, 183], ["M9", 28.58, 167], ["M9", 28.58, 171],
    ["M9", 28.58, 175], ["M9", 28.58, 179], ["M9", 28.58, 183], ["M9", 32.9, 167],
    ["M9", 32.9, 171], ["M9", 32.9, 175], ["M9", 32.9, 179], ["M9", 32.9, 183],
    ["M9", 21.02, 267], ["M9", 21.02, 271], ["M9", 21.02, 275], ["M9", 21.02, 279],
    ["M9", 21.02, 283], ["M9", 25.34, 267], ["M9", 25.34, 271], ["M9", 25.34, 275],
    ["M9", 25.34, 279], ["M9", 25.34, 283], ["M9", 28.58, 267], ["M9", 28.58, 271],
    ["M9", 28.58, 275], ["M9", 28.58, 279], ["M9", 28.58, 283], ["M9", 32.9, 267],
    ["M9", 32.9, 271], ["M9", 32.9, 275], ["M9", 32.9, 279], ["M9", 32.9, 283],
    ["M9", 21.02, 367], ["M9", 21.02, 371], ["M9", 25.34, 367], ["M9", 25.34, 371],
    ["M9", 28.58, 367], ["M9", 28.58, 371], ["M9", 32.9, 367], ["M9", 32.9, 371],
    ["M9", 67.46, 17], ["M9", 67.46, 21], ["M9", 67.46, 25], ["M9", 67.46, 29],
    ["M9", 67.46, 33], ["M9", 70.7, 17], ["M9", 70.7, 21], ["M9", 70.7, 25],
    ["M9", 70.7, 29], ["M9", 70.7, 33], ["M9", 75.02, 17], ["M9", 75.02, 21],
    ["M9", 75.02, 25], ["M9", 75.02, 29], ["M9", 75.02, 33], ["M9", 79.34, 17],
    ["M9", 79.34, 21], ["M9", 79.34, 25], ["M9", 79.34, 29], ["M9", 79.34, 33],
    ["M9", 82.58, 17], ["M9", 82.58, 21], ["M9", 82.58, 25], ["M9", 82.58, 29],
    ["M9", 82.58, 33], ["M9", 67.46, 117], ["M9", 67.46, 121], ["M9", 67.46, 125],
    ["M9", 67.46, 129], ["M9", 67.46, 133], ["M9", 70.7, 117], ["M9", 70.7, 121],
    ["M9", 70.7, 125], ["M9", 70.7, 129], ["M9", 70.7, 133], ["M9", 75.02, 117],
    ["M9", 75.02, 121], ["M9", 75.02, 125], ["M9", 75.02, 129], ["M9", 75.02, 133],
    ["M9", 79.34, 117], ["M9", 79.34, 121], ["M9", 79.34, 125], ["M9", 79.34, 129],
    ["M9", 79.34, 133], ["M9", 82.58, 117], ["M9", 82.58, 121], ["M9", 82.58, 125],
    ["M9", 82.58, 129], ["M9", 82.58, 133], ["M9", 67.46, 217], ["M9", 67.46, 221],
    ["M9", 67.46, 225], ["M9", 67.46, 229], ["M9", 67.46, 233], ["M9", 70.7, 217],
    ["M9", 70.7, 221], ["M9", 70.7, 225], ["M9", 70.7, 229], ["M9", 70.7, 233],
    ["M9", 75.02, 217], ["M9", 75.02, 221], ["M9", 75.02, 225], ["M9", 75.02, 229],
    ["M9", 75.02, 233], ["M9", 79.34, 217], ["M9", 79.34, 221], ["M9", 79.34, 225],
    ["M9", 79.34, 229], ["M9", 79.34, 233], ["M9", 82.58, 217], ["M9", 82.58, 221],
    ["M9", 82.58, 225], ["M9", 82.58, 229], ["M9", 82.58, 233], ["M9", 67.46, 317],
    ["M9", 67.46, 321], ["M9", 67.46, 325], ["M9", 67.46, 329], ["M9", 67.46, 333],
    ["M9", 70.7, 317], ["M9", 70.7, 321], ["M9", 70.7, 325], ["M9", 70.7, 329],
    ["M9", 70.7, 333], ["M9", 75.02, 317], ["M9", 75.02, 321], ["M9", 75.02, 325],
    ["M9", 75.02, 329], ["M9", 75.02, 333], ["M9", 79.34, 317], ["M9", 79.34, 321],
    ["M9", 79.34, 325], ["M9", 79.34, 329], ["M9", 79.34, 333], ["M9", 82.58, 317],
    ["M9", 82.58, 321], ["M9", 82.58, 325], ["M9", 82.58, 329], ["M9", 82.58, 333],
    ["M9", 117.14, 67], ["M9", 117.14, 71], ["M9", 117.14, 75], ["M9", 117.14, 79],
    ["M9", 117.14, 83], ["M9", 121.46, 67], ["M9", 121.46, 71], ["M9", 121.46, 75],
    ["M9", 121.46, 79], ["M9", 121.46, 83], ["M9", 124.7, 67], ["M9", 124.7, 71],
    ["M9", 124.7, 75], ["M9", 124.7, 79], ["M9", 124.7, 83], ["M9", 129.02, 67],
    ["M9", 129.02, 71], ["M9", 129.02, 75], ["M9", 129.02, 79], ["M9", 129.02, 83],
    ["M9", 117.14, 167], ["M9", 117.14, 171], ["M9", 117.14, 175], ["M9", 117.14, 179],
    ["M9", 117.14, 183], ["M9", 121.46, 167], ["M9", 121.46, 171], ["M9", 121.46, 175],
    ["M9", 121.46, 179], ["M9", 121.46, 183], ["M9", 124.7, 167], ["M9", 124.7, 171],
    ["M9", 124.7, 175], ["M9", 124.7, 179], ["M9", 124.7, 183], ["M9", 129.02, 167],
    ["M9", 129.02, 171], ["M9", 129.02, 175], ["M9", 129.02, 179], ["M9", 129.02, 183],
    ["M9", 117.14, 267], ["M9", 117.14, 271], ["M9", 117.14, 275], ["M9", 117.14, 279],
    ["M9", 117.14, 283], ["M9", 121.46, 267], ["M9", 121.46, 271], ["M9", 121.46, 275],
    ["M9", 121.46, 279], ["M9", 121.46, 283], ["M9", 124.7, 267], ["M9", 124.7, 271],
    ["M9", 124.7, 275], ["M9", 124.7, 279], ["M9", 124.7, 283], ["M9", 129.02, 267],
    ["M9", 129.02, 271], ["M9", 129.02, 275], ["M9", 129.02, 279], ["M9", 129.02, 283],
    ["M9", 117.14, 367], ["M9", 117.14, 371], ["M9", 121.46, 367], ["M9", 121.46, 371],
    ["M9", 124.7, 367], ["M9", 124.7, 371], ["M9", 129.02, 367], ["M9", 129.02, 371],
    ["M9", 171.14, 17], ["M9", 171.14, 21], ["M9", 171.14, 25], ["M9", 171.14, 29],
    ["M9", 171.14, 33], ["M9", 175.46, 17], ["M9", 175.46, 21], ["M9", 175.46, 25],
    ["M9", 175.46, 29], ["M9", 175.46, 33], ["M9", 178.7, 17], ["M9", 178.7, 21],
    ["M9", 178.7, 25], ["M9", 178.7, 29], ["M9", 178.7, 33], ["M9", 171.14, 117],
    ["M9", 171.14, 121], ["M9", 171.14, 125], ["M9", 171.14, 129], ["M9", 171.14, 133],
    ["M9", 175.46, 117], ["M9", 175.46, 121], ["M9", 175.46, 125], ["M9", 175.46, 129],
    ["M9", 175.46, 133], ["M9", 178.7, 117], ["M9", 178.7, 121], ["M9", 178.7, 125],
    ["M9", 178.7, 129], ["M9", 178.7, 133], ["M9", 171.14, 217], ["M9", 171.14, 221],
    ["M9", 171.14, 225], ["M9", 171.14, 229], ["M9", 171.14, 233], ["M9", 175.46, 217],
    ["M9", 175.46, 221], ["M9", 175.46, 225], ["M9", 175.46, 229], ["M9", 175.46, 233],
    ["M9", 178.7, 217], ["M9", 178.7, 221], ["M9", 178.7, 225], ["M9", 178.7, 229],
    ["M9", 178.7, 233], ["M9", 171.14, 317], ["M9", 171.14, 321], ["M9", 171.14, 325],
    ["M9", 171.14, 329], ["M9", 171.14, 333], ["M9", 175.46, 317], ["M9", 175.46, 321],
    ["M9", 175.46, 325], ["M9", 175.46, 329], ["M9", 175.46, 333], ["M9", 178.7, 317],
    ["M9", 178.7, 321], ["M9", 178.7, 325], ["M9", 178.7, 329], ["M9", 178.7, 333],
    ["M9", 220.82, 67], ["M9", 220.82, 71], ["M9", 220.82, 75], ["M9", 220.82, 79],
    ["M9", 220.82, 83], ["M9", 225.14, 67], ["M9", 225.14, 71], ["M9", 225.14, 75],
    ["M9", 225.14, 79], ["M9", 225.14, 83], ["M9", 229.46, 67], ["M9", 229.46, 71],
    ["M9", 229.46, 75], ["M9", 229.46, 79], ["M9", 229.46, 83], ["M9", 232.7, 67],
    ["M9", 232.7, 71], ["M9", 232.7, 75], ["M9", 232.7, 79], ["M9", 232.7, 83],
    ["M9", 220.82, 167], ["M9", 220.82, 171], ["M9", 220.82, 175], ["M9", 220.82, 179],
    ["M9", 220.82, 183], ["M9", 225.14, 167], ["M9", 225.14, 171], ["M9", 225.14, 175],
    ["M9", 225.14, 179], ["M9", 225.14, 183], ["M9", 229.46, 167], ["M9", 229.46, 171],
    ["M9", 229.46, 175], ["M9", 229.46, 179], ["M9", 229.46, 183], ["M9", 232.7, 167],
    ["M9", 232.7, 171], ["M9", 232.7, 175], ["M9", 232.7, 179], ["M9", 232.7, 183],
    ["M9", 220.82, 267], ["M9", 220.82, 271], ["M9", 220.82, 275], ["M9", 220.82, 279],
    ["M9", 220.82, 283], ["M9", 225.14, 267], ["M9", 225.14, 271], ["M9", 225.14, 275],
    ["M9", 225.14, 279], ["M9", 225.14, 283], ["M9", 229.46, 267], ["M9", 229.46, 271],
    ["M9", 229.46, 275], ["M9", 229.46, 279], ["M9", 229.46, 283], ["M9", 232.7, 267],
    ["M9", 232.7, 271], ["M9", 232.7, 275], ["M9", 232.7, 279], ["M9", 232.7, 283],
    ["M9", 220.82, 367], ["M9", 220.82, 371], ["M9", 225.14, 367], ["M9", 225.14, 371],
    ["M9", 229.46, 367], ["M9", 229.46, 371], ["M9", 232.7, 367], ["M9", 232.7, 371],
    ["M9", 267.26, 17], ["M9", 267.26, 21], ["M9", 267.26, 25], ["M9", 267.26, 29],
    ["M9", 267.26, 33], ["M9", 270.5, 17], ["M9", 270.5, 21], ["M9", 270.5, 25],
    ["M9", 270.5, 29], ["M9", 270.5, 33], ["M9", 274.82, 17], ["M9", 274.82, 21],
    ["M9", 274.82, 25], ["M9", 274.82, 29], ["M9", 274.82, 33], ["M9", 279.14, 17],
    ["M9", 279.14, 21], ["M9", 279.14, 25], ["M9", 279.14, 29], ["M9", 279.14, 33],
    ["M9", 267.26, 117], ["M9", 267.26, 121], ["M9", 267.26, 125], ["M9", 267.26, 129],
    ["M9", 267.26, 133], ["M9", 270.5, 117], ["M9", 270.5, 121], ["M9", 270.5, 125],
    ["M9", 270.5, 129], ["M9", 270.5, 133], ["M9", 274.82, 117], ["M9", 274.82, 121],
    ["M9", 274.82, 125], ["M9", 274.82, 129], ["M9", 274.82, 133], ["M9", 279.14, 117],
    ["M9", 279.14, 121], ["M9", 279.14, 125], ["M9", 279.14, 129], ["M9", 279.14, 133],
    ["M9", 267.26, 217], ["M9", 267.26, 221], ["M9", 267.26, 225], ["M9", 267.26, 229],
    ["M9", 267.26, 233], ["M9", 270.5, 217], ["M9", 270.5, 221], ["M9", 270.5, 225],
    ["M9", 270.5, 229], ["M9", 270.5, 233], ["M9", 274.82, 217], ["M9", 274.82, 221],
    ["M9", 274.82, 225], ["M9", 274.82, 229], ["M9", 274.82, 233], ["M9", 279.14, 217],
    ["M9", 279.14, 221], ["M9", 279.14, 225], ["M9", 279.14, 229], ["M9", 279.14, 233],
    ["M9", 267.26, 317], ["M9", 267.26, 321], ["M9", 267.26, 325], ["M9", 267.26, 329],
    ["M9", 267.26, 333], ["M9", 270.5, 317], ["M9", 270.5, 321], ["M9", 270.5, 325],
    ["M9", 270.5, 329], ["M9", 270.5, 333], ["M9", 274.82, 317], ["M9", 274.82, 321],
    ["M9", 274.82, 325], ["M9", 274.82, 329], ["M9", 274.82, 333], ["M9", 279.14, 317],
    ["M9", 279.14, 321], ["M9", 279.14, 325], ["M9", 279.14, 329], ["M9", 279.14, 333],
    ["M9", 321.26, 67], ["M9", 321.26, 71], ["M9", 321.26, 75], ["M9", 321.26, 79],
    ["M9", 321.26, 83], ["M9", 324.5, 67], ["M9", 324.5, 71], ["M9", 324.5, 75],
    ["M9", 324.5, 79], ["M9", 324.5, 83], ["M9", 328.82, 67], ["M9", 328.82, 71],
    ["M9", 328.82, 75], ["M9", 328.82, 79], ["M9", 328.82, 83], ["M9", 321.26, 167],
    ["M9", 321.26, 171], ["M9", 321.26, 175], ["M9", 321.26, 179], ["M9", 321.26, 183],
    ["M9", 324.5, 167], ["M9", 324.5, 171], ["M9", 324.5, 175], ["M9", 324.5, 179],
    ["M9", 324.5, 183], ["M9", 328.82, 167], ["M9", 328.82, 171], ["M9", 328.82, 175],
    ["M9", 328.82, 179], ["M9", 328.82, 183], ["M9", 321.26, 267], ["M9", 321.26, 271],
    ["M9", 321.26, 275], ["M9", 321.26, 279], ["M9", 321.26, 283], ["M9", 324.5, 267],
    ["M9", 324.5, 271], ["M9", 324.5, 275], ["M9", 324.5, 279], ["M9", 324.5, 283],
    ["M9", 328.82, 267], ["M9", 328.82, 271], ["M9", 328.82, 275], ["M9", 328.82, 279],
    ["M9", 328.82, 283], ["M9", 321.26, 367], ["M9", 321.26, 371], ["M9", 324.5, 367],
    ["M9", 324.5, 371], ["M9", 328.82, 367], ["M9", 328.82, 371], ["M9", 370.94, 17],
    ["M9", 370.94, 21], ["M9", 370.94, 25], ["M9", 370.94, 29], ["M9", 370.94, 33],
    ["M9", 375.26, 17], ["M9", 375.26, 21], ["M9", 375.26, 25], ["M9", 375.26, 29],
    ["M9", 375.26, 33], ["M9", 378.5, 17], ["M9", 378.5, 21], ["M9", 378.5, 25],
    ["M9", 378.5, 29], ["M9", 378.5, 33], ["M9", 382.82, 17], ["M9", 382.82, 21],
    ["M9", 382.82, 25], ["M9", 382.82, 29], ["M9", 382.82, 33], ["M9", 370.94, 117],
    ["M9", 370.94, 121], ["M9", 370.94, 125], ["M9", 370.94, 129], ["M9", 370.94, 133],
    ["M9", 375.26, 117], ["M9", 375.26, 121], ["M9", 375.26, 125], ["M9", 375.26, 129],
    ["M9", 375.26, 133], ["M9", 378.5, 117], ["M9", 378.5, 121], ["M9", 378.5, 125],
    ["M9", 378.5, 129], ["M9", 378.5, 133], ["M9", 382.82, 117], ["M9", 382.82, 121],
    ["M9", 382.82, 125], ["M9", 382.82, 129], ["M9", 382.82, 133], ["M9", 370.94, 217],
    ["M9", 370.94, 221], ["M9", 370.94, 225], ["M9", 370.94, 229], ["M9", 370.94, 233],
    ["M9", 375.26, 217], ["M9", 375.26, 221], ["M9", 375.26, 225], ["M9", 375.26, 229],
    ["M9", 375.26, 233], ["M9", 378.5, 217], ["M9", 378.5, 221], ["M9", 378.5, 225],
    ["M9", 378.5, 229], ["M9", 378.5, 233], ["M9", 382.82, 217], ["M9", 382.82, 221],
    ["M9", 382.82, 225], ["M9", 382.82, 229], ["M9", 382.82, 233], ["M9", 370.94, 317],
    ["M9", 370.94, 321], ["M9", 370.94, 325], ["M9", 370.94, 329], ["M9", 370.94, 333],
    ["M9", 375.26, 317], ["M9", 375.26, 321], ["M9", 375.26, 325], ["M9", 375.26, 329],
    ["M9", 375.26, 333], ["M9", 378.5, 317], ["M9", 378.5, 321], ["M9", 378.5, 325],
    ["M9", 378.5, 329], ["M9", 378.5, 333], ["M9", 382.82, 317], ["M9", 382.82, 321],
    ["M9", 382.82, 325], ["M9", 382.82, 329], ["M9", 382.82, 333], ["M9", 417.38, 67],
    ["M9", 417.38, 71], ["M9", 417.38, 75], ["M9", 417.38, 79], ["M9", 417.38, 83],
    ["M9", 420.62, 67], ["M9", 420.62, 71], ["M9", 420.62, 75], ["M9", 420.62, 79],
    ["M9", 420.62, 83], ["M9", 424.94, 67], ["M9", 424.94, 71], ["M9", 424.94, 75],
    ["M9", 424.94, 79], ["M9", 424.94, 83], ["M9", 429.26, 67], ["M9", 429.26, 71],
    ["M9", 429.26, 75], ["M9", 429.26, 79], ["M9", 429.26, 83], ["M9", 432.5, 67],
    ["M9", 432.5, 71], ["M9", 432.5, 75], ["M9", 432.5, 79], ["M9", 432.5, 83],
    ["M9", 417.38, 167], ["M9", 417.38, 171], ["M9", 417.38, 175], ["M9", 417.38, 179],
    ["M9", 417.38, 183], ["M9", 420.62, 167], ["M9", 420.62, 171], ["M9", 420.62, 175],
    ["M9", 420.62, 179], ["M9", 420.62, 183], ["M9", 424.94, 167], ["M9", 424.94, 171],
    ["M9", 424.94, 175], ["M9", 424.94, 179], ["M9", 424.94, 183], ["M9", 429.26, 167],
    ["M9", 429.26, 171], ["M9", 429.26, 175], ["M9", 429.26, 179], ["M9", 429.26, 183],
    ["M9", 432.5, 167], ["M9", 432.5, 171], ["M9", 432.5, 175], ["M9", 432.5, 179],
    ["M9", 432.5, 183], ["M9", 417.38, 267], ["M9", 417.38, 271], ["M9", 417.38, 275],
    ["M9", 417.38, 279], ["M9", 417.38, 283], ["M9", 420.62, 267], ["M9", 420.62, 271],
    ["M9", 420.62, 275], ["M9", 420.62, 279], ["M9", 420.62, 283], ["M9", 424.94, 267],
    ["M9", 424.94, 271], ["M9", 424.94, 275], ["M9", 424.94, 279], ["M9", 424.94, 283],
    ["M9", 429.26, 267], ["M9", 429.26, 271], ["M9", 429.26, 275], ["M9", 429.26, 279],
    ["M9", 429.26, 283], ["M9", 432.5, 267], ["M9", 432.5, 271], ["M9", 432.5, 275],
    ["M9", 432.5, 279], ["M9", 432.5, 283], ["M9", 417.38, 367], ["M9", 417.38, 371],
    ["M9", 420.62, 367], ["M9", 420.62, 371], ["M9", 424.94, 367], ["M9", 424.94, 371],
    ["M9", 429.26, 367], ["M9", 429.26, 371], ["M9", 432.5, 367], ["M9", 432.5, 371],
    ["M9", 467.06, 17], ["M9", 467.06, 21], ["M9", 467.06, 25], ["M9", 467.06, 29],
    ["M9", 467.06, 33], ["M9", 471.38, 17], ["M9", 471.38, 21], ["M9", 471.38, 25],
    ["M9", 471.38, 29], ["M9", 471.38, 33], ["M9", 474.62, 17], ["M9", 474.62, 21],
    ["M9", 474.62, 25], ["M9", 474.62, 29], ["M9", 474.62, 33], ["M9", 478.94, 17],
    ["M9", 478.94, 21], ["M9", 478.94, 25], ["M9", 478.94, 29], ["M9", 478.94, 33],
    ["M9", 467.06, 117], ["M9", 467.06, 121], ["M9", 467.06, 125], ["M9", 467.06, 129],
    ["M9", 467.06, 133], ["M9", 471.38, 117], ["M9", 471.38, 121], ["M9", 471.38, 125],
    ["M9", 471.38, 129], ["M9", 471.38, 133], ["M9", 474.62, 117], ["M9", 474.62, 121],
    ["M9", 474.62, 125], ["M9", 474.62, 129], ["M9", 474.62, 133], ["M9", 478.94, 117],
    ["M9", 478.94, 121], ["M9", 478.94, 125], ["M9", 478.94, 129], ["M9", 478.94, 133],
    ["M9", 467.06, 217], ["M9", 467.06, 221], ["M9", 467.06, 225], ["M9", 467.06, 229],
    ["M9", 467.06, 233], ["M9", 471.38, 217], ["M9", 471.38, 221], ["M9", 471.38, 225],
    ["M9", 471.38, 229], ["M9", 471.38, 233], ["M9", 474.62, 217], ["M9", 474.62, 221],
    ["M9", 474.62, 225], ["M9", 474.62, 229], ["M9", 474.62, 233], ["M9", 478.94, 217],
    ["M9", 478.94, 221], ["M9", 478.94, 225], ["M9", 478.94, 229], ["M9", 478.94, 233],
    ["M9", 467.06, 317], ["M9", 467.06, 321], ["M9", 467.06, 325], ["M9", 467.06, 329],
    ["M9", 467.06, 333], ["M9", 471.38, 317], ["M9", 471.38, 321], ["M9", 471.38, 325],
    ["M9", 471.38, 329], ["M9", 471.38, 333], ["M9", 474.62, 317], ["M9", 474.62, 321],
    ["M9", 474.62, 325], ["M9", 474.62, 329], ["M9", 474.62, 333], ["M9", 478.94, 317],
    ["M9", 478.94, 321], ["M9", 478.94, 325], ["M9", 478.94, 329], ["M9", 478.94, 333],
    ["M9", 521.06, 67], ["M9", 521.06, 71], ["M9", 521.06, 75], ["M9", 521.06, 79],
    ["M9", 521.06, 83], ["M9", 525.38, 67], ["M9", 525.38, 71], ["M9", 525.38, 75],
    ["M9", 525.38, 79], ["M9", 525.38, 83], ["M9", 528.62, 67], ["M9", 528.62, 71],
    ["M9", 528.62, 75], ["M9", 528.62, 79], ["M9", 528.62, 83], ["M9", 532.94, 67],
    ["M9", 532.94, 71], ["M9", 532.94, 75], ["M9", 532.94, 79], ["M9", 532.94, 83],
    ["M9", 521.06, 167], ["M9", 521.06, 171], ["M9", 521.06, 175], ["M9", 521.06, 179],
    ["M9", 521.06, 183], ["M9", 525.38, 167], ["M9", 525.38, 171], ["M9", 525.38, 175],
    ["M9", 525.38, 179], ["M9", 525.38, 183], ["M9", 528.62, 167], ["M9", 528.62, 171],
    ["M9", 528.62, 175], ["M9", 528.62, 179], ["M9", 528.62, 183], ["M9", 532.94, 167],
    ["M9", 532.94, 171], ["M9", 532.94, 175], ["M9", 532.94, 179], ["M9", 532.94, 183],
    ["M9", 521.06, 267], ["M9", 521.06, 271], ["M9", 521.06, 275], ["M9", 521.06, 279],
    ["M9", 521.06, 283], ["M9", 525.38, 267], ["M9", 525.38, 271], ["M9", 525.38, 275],
    ["M9", 525.38, 279], ["M9", 525.38, 283], ["M9", 528.62, 267], ["M9", 528.62, 271],
    ["M9", 528.62, 275], ["M9", 528.62, 279], ["M9", 528.62, 283], ["M9", 532.94, 267],
    ["M9", 532.94, 271], ["M9", 532.94, 275], ["M9", 532.94, 279], ["M9", 532.94, 283],
    ["M9", 521.06, 367], ["M9", 521.06, 371], ["M9", 525.38, 367], ["M9", 525.38, 371],
    ["M9", 528.62, 367], ["M9", 528.62, 371], ["M9", 532.94, 367], ["M9", 532.94, 371],
]

# Faults of the own checks
# A copy for a fault holds no layout databases, so make takes the routed netlists as they
# are (-o) instead of rebuilding them.
[[fault]]
name = "scan_swapped_inputs"
build = "sh tests/cases/fault_swap_scan_inputs.sh arran_bpu"
command = "make -o build/arran_cam/final.v -o build/arran_bpu/final.v scan-sim THREADS=2"
says = "SCAN: chain arran_bpu.1 scan_out[25] at cycle"
needs = ["build/arran_cam/scan_sim/netlist.v", "build/arran_bpu/scan_sim/netlist.v"]
release = true

[[fault]]
name = "targets_hand_written"
build = "cp tests/cases/targets_partition.def build/arran_cam/final.def && cp tests/cases/targets_top.def build/arran_bpu/final.def && cp tests/cases/targets_partition.scan build/arran_cam/arran_cam.scan && cp tests/cases/targets_top.scan build/arran_bpu/arran_bpu.scan"
command = "python3 tests/check_targets.py"
says = "TARGETS FAILED: 6 of 11"
needs = ["build/arran_cam/final.def"]
release = true

# A sign-off run empties its folder as it starts, so flat timing reads the reports and
# parasitics that make flat-timing-runs kept after both levels signed off.
[[fault]]
name = "flat_clock_600ps"
patch = "tests/cases/fault_flat_clock_600ps.patch"
command = "make -o build/flat/arran_bpu.v -o build/flat/arran_cam.v flat-timing THREADS=2 FLAT_MODES=func FLAT_CORNERS=SS FLAT_TOP_RUN=build/flat/runs/arran_bpu FLAT_PARTITION_RUN=build/flat/runs/arran_cam"
says = "FLAT TIMING FAILED: func at SS: negative slack"
needs = ["build/arran_cam/final.def", "build/flat/arran_bpu.v", "build/flat/arran_cam.v",
         "build/flat/runs/*/parasitics/SS.spef"]
release = true

# The top's drop check also checks the partition's inputs, since the top takes the
# partition's power from its run.
[[fault]]
name = "bist_ir_one_bump"
build = "sed -i '2,$d' build/bist_ir/arran_bpu/feed_VDD.csv build/bist_ir/arran_bpu/feed_VSS.csv"
command = "make bist-ir LEVEL=arran_bpu THREADS=2"
says = "against the level's share of 2%, over the limit"
needs = ["build/arran_cam/final.def", "build/arran_cam/handoff/arran_cam.spef", "build/arran_cam/final.v",
         "build/arran_bpu/final.v", "build/arran_bpu/final/final.spef", "build/bist_ir/sim/*",
         "build/bist_ir/arran_cam/*", "build/bist_ir/arran_bpu/*"]
release = true

[[fault]]
name = "latency_bound"
patch = "tests/cases/fault_latency_bound.patch"
command = "make probes"
says = "LATENCY FAIL: 31 cycles, limit 30"
release = true

[[fault]]
name = "reset_clock_stopped"
patch = "tests/cases/fault_reset_clock_stopped.patch"
command = "make probes"
says = "RESET X FAIL: 200 of 200 cycles with an unknown control"
release = true

[[fault]]
name = "map_unload_held"
patch = "tests/cases/fault_map_unload_held.patch"
command = "make probes"
says = "before the last beat of the second map"
release = true

# Read bit 127 of map macro 3 stuck at 1 in the simulator's copy of the partition's netlist.
# The copy and the probe's signal list are taken as they are (-o), since both would
# otherwise be made again from the routed netlists.
[[fault]]
name = "bist_stuck_read_bit"
build = "awk -v macro='u_backend.u_gather.g_macro[3].u_sram.u_macro' -f tests/cases/bist_stuck_read_bit.awk build/bist_ir/sim/arran_cam.v > build/bist_ir/sim/stuck.v && mv build/bist_ir/sim/stuck.v build/bist_ir/sim/arran_cam.v"
command = "make -o build/bist_ir/inputs/sim.txt -o build/probes/bist_cycles/bist_cycles_signals.svh bist-cycles THREADS=2"
says = "BIST CYCLES FAIL: fail flags set at BIST_STATUS bits 4 16 28 40"
needs = ["build/bist_ir/sim/*", "build/bist_ir/inputs/*", "build/probes/bist_cycles/*", "build/arran_bpu/arran_bpu_tap.json"]
release = true
