# Arran-BPU camera partition, hardened once and placed four times at the top
include = "signoff/arran_cam.limits.toml"
design = "designs/arran_cam.json"

[files]
synth = "build/arran_cam/synth/netlist.v"
def = "build/arran_cam/final.def"
gds = "build/arran_cam/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/arran_cam/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arran_cam/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/arran_cam/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/arran_cam/bist.sdc"]

# Port budgets
# Every partition port is registered at its edge, and the top's wires and repeaters take 60% of
# the clk period on each side, in every mode.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Power
# The drop limit stands at pass-two power, so power is taken over the workload's pass-two
# point stream, which the bench prints as FIGURE lines.
[power]
from_ns = "pass2_start_ns"
to_ns = "pass2_end_ns"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into chains after placement"

# Unread inputs
# Bits 59:48 of a packet are reserved in every type. test_mode only steers the mode
# constraints, since nothing inside the partition changes in test mode.
[[allow]]
what = "unread_input"
names = [
    "pb_data[48]", "pb_data[49]", "pb_data[50]", "pb_data[51]", "pb_data[52]", "pb_data[53]",
    "pb_data[54]", "pb_data[55]", "pb_data[56]", "pb_data[57]", "pb_data[58]", "pb_data[59]",
    "test_mode",
]
reason = "reserved packet bits, and a port kept for the mode constraints"

# Registers that synthesis moves
# Synthesis moves registers across the multiplier, adder and select pipelines, so they have
# no partner of the same name in the RTL. The equivalence check of the stitched netlist
# against the RTL proves these units.
[[retimed]]
registers = ["u_project.*", "u_recip.*", "u_pixel.*", "u_grid.*", "u_backend.u_bilinear.*",
             "u_backend.u_gather.*", "u_backend.u_argmax.*", "u_backend.res_class_be"]
reason = "synthesis moves pipeline registers of the arithmetic and select units; the equivalence check proves the stitched netlist equal to the RTL"

# Faults of the own checks
# A copy for a fault holds no layout databases, so make takes the routed netlist and the
# placed layout as they are (-o) instead of rebuilding them.
[[fault]]
name = "scan_swapped_inputs"
build = "sh tests/cases/fault_swap_scan_inputs.sh arran_cam"
command = "make -o build/arran_cam/final.v build/arran_cam/scan_sim/result.log THREADS=2"
says = "SCAN: chain arran_cam.1 scan_out[1] at cycle"
needs = ["build/arran_cam/scan_sim/netlist.v"]
release = true

[[fault]]
name = "scan_missing_flop"
build = "sed -i -f tests/cases/scan_missing_flop.sed build/arran_cam/arran_cam.scan"
command = "make -o build/arran_cam/final.v build/arran_cam/scan_sim/result.log THREADS=2"
says = "SCAN FILE build/arran_cam/arran_cam.scan: chain 3 lists"
needs = ["build/arran_cam/scan_sim/netlist.v"]
release = true

[[fault]]
name = "layout_off_plan"
build = "cp tests/cases/bad_layout.def build/arran_cam/scan_stitch.def && cp tests/cases/bad_layout.scan build/arran_cam/arran_cam.scan"
command = "make -o build/arran_cam/scan_stitch.odb LEVEL=arran_cam check-layout"
says = "LAYOUT CHECK FAILED: 6"
needs = ["build/arran_cam/scan_stitch.def"]
release = true

# The partition takes its BIST activity from the simulation of the top, so the drop check
# reads the top's netlist as well.
[[fault]]
name = "bist_ir_one_strap"
build = "awk -f tests/cases/fault_one_supply_strap.awk build/arran_cam/final.def > build/arran_cam/final.def.cut && mv build/arran_cam/final.def.cut build/arran_cam/final.def"
command = "make bist-ir LEVEL=arran_cam THREADS=2"
says = "against the level's share of 0.4%, over the limit"
needs = ["build/arran_cam/final.v", "build/arran_cam/handoff/arran_cam.spef", "build/arran_bpu/final.v",
         "build/bist_ir/sim/*", "build/bist_ir/arran_cam/*"]
release = true
