# Arran-BPU

Arran-BPU paints lidar points with camera semantics for an AGV perception SoC. Points
arrive on a 64-bit AXI4-Stream and are broadcast to four identical camera partitions
(`arran_cam`), which project each point into their camera's image, keep a z-buffer in
pass one, and in pass two gather class scores from the camera's segmentation map, drop
occluded points and return the winning class with the point's bird's-eye-view cell. The
top (`arran_bpu`) counts the results in a 64 x 64 x 8 class histogram and streams it out
on request. It is built in ASAP7 for 1.06 GHz, with 56 SRAM macros, full scan, March C-
memory BIST and an IEEE 1149.1 TAP.

![Routed ECO'd top, run 013 (make eco-picture)](runs/arran_bpu.png)

Both levels are **signed off**, and **release 1.1 is commit 7c1174c**: release 1.0 (commit
a1b4b20) with **ECO 1** on the top, which makes `npu_rst_n` alone legal at every point of a
set and of a frame (DR-18, `eco/README.rst`). ECO 1 is a functional ECO on release 1.0's
routed top, with `rtl/` and the release's flow unchanged. In a fresh clone of 7c1174c with
an empty build folder, `make signoff` gave SIGNOFF PASS on the camera partition (cam-16),
on release 1.0's top (bpu-11) and on the ECO'd top (eco-2, with its frozen start and goals
met: 128 cells added, 171 removed, none moved, 484 nets rerouted), and every own check
passed on both tops. `signoff run --release` then passed on all three: the partition
(cam-18), release 1.0's top (bpu-12) and the ECO'd top (eco-3, 32 checks with `frozen`,
`levels`, the seven goals and the planted faults of all seven own checks caught), as
`runs/011-release.rst` records. Chip integration takes the ECO'd top's hand-off set
(`build/arran_bpu_eco/handoff`, `doc/integration.rst`). Power and drop figures are
estimates, since the SRAMs have typical-only views.

In a fresh clone of commit c4818f8, `make signoff` gave SIGNOFF PASS again on all three
(cam-21, bpu-13, eco-6) with every figure of release 1.1 (`runs/014-signoff.rst`). Every own
check passed there on both tops. In that clone the partition's and release 1.0's top's runs found
no lock to compare. A second run of the partition there passed with `lock` 3 of 3 and
`record` 18 of 18 (cam-22), and CI passed the lock check on every configuration.

## Targets and measured results

Measured at the commits and runs named; the records are in `runs/`. cam-16, bpu-11 and
eco-2 are the runs of `make signoff` in a fresh clone of release 1.1 (commit 7c1174c) with
an empty build folder (`runs/011-release.rst`). Their layouts are byte-identical to those of
cam-13 and bpu-8 (run 008, release 1.0) and of eco-1 (run 010), and every figure is the
same. cam-21, bpu-13 and eco-6, the runs of `make signoff` in a fresh clone of commit
c4818f8, gave every figure again (`runs/014-signoff.rst`). "Top" is the ECO'd top that chip
integration takes. Where release 1.0's top differs, its figure follows in parentheses.
Figures that rest on the SRAMs' typical-only timing views and on the specification's SRAM
power are estimates. The RTL was frozen at commit
00e3033 and changed since for a review finding (commit 1f4fdc0) and by ECO 1
(`eco/rtl.patch`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS, every mode | 0.943 ns | partition +24.2 ps; top +30.6 ps (+30.8 ps) | cam-16, eco-2 (bpu-11); 011, 7c1174c |
| Hold at FF, every mode | 0 ps | partition +8.0 ps; top +8.0 ps | cam-16, eco-2 (bpu-11) |
| Flat timing across the hierarchy, every mode at SS and FF | met | +23.1 ps setup at SS (+24.1 ps), +7.9 ps hold at FF | `make eco-flat-timing` (`make flat-timing`), 011 |
| Throughput, pass one and pass two | at least 0.99 points a cycle | 1.0000 and 1.0000 | bench `+test=workload`, cam-16, eco-2 |
| Latency, point to histogram write | at most 40 cycles | 31 cycles | `make eco-probes`, `make probes`, 011 |
| Cells, partition and top (planned) | 28,000 and 17,000 | 35,828 and 25,113 at the first synthesis (`HIST_BANKS` = 4); partition 35,893 and top 25,947 (26,195) at 7c1174c | 001, `make synth`; cam-16, eco-2 (bpu-11) |
| Partition die | at most 36,000 um2 | 274.32 x 130.68 um, 35,848 um2 | cam-16 (011) |
| Top die | at most 214,500 um2 | 564.624 x 376.92 um, 212,818 um2 | eco-2, bpu-11 (011) |
| Partition utilization, routed | 54%, within 0.5 points | 54.1% | `tests/check_targets.py`, 011 |
| SLVT share | at most 25% of cells | partition 8.0%, top 9.1% | `make eco-targets`, `tests/check_targets.py`, 011 |
| Plain top channels | at most 12 um | 11.66 um | `tests/check_targets.py`, 011 |
| Scan chains | at most 32, 1,500 flops, 5% | 32 chains; partition 1,299 to 1,300, top 794 to 812 (811 to 812) | `make eco-targets`, `tests/check_targets.py`, 011 |
| Scan shift simulation, final netlists | every chain passes | 32 of 32 on both tops | `make eco-scan-sim`, `make scan-sim`, 011 |
| BIST on every macro, gate level | within 20,000 cycles | all 56 fail flags clear; done 2,570 clk cycles after the update of BIST_RUN in the partitions and 2,569 at the top, on both tops | `make eco-bist-cycles`, `make bist-cycles`, 011; sign-off gatesim on the final netlists from four start states |
| Static IR drop at pass-two power | partition 0.4%, top 2.0% (3% in all at 1.25 times) | partition 0.272%; top 0.560% (estimates) | cam-16, eco-2 (bpu-11) |
| Static IR drop, BIST workload | as above | partition 0.264%; top 0.517% (own analysis, estimates) | `make bist-ir`, `make eco-bist-ir`, 011 |
| Power over pass two of the workload | none | partition 96.3 mW; whole block 442.4 mW (442.5 mW) (estimates) | cam-16, eco-2 (bpu-11) |
| Routing layers | partition M1-M6, top M1-M7, M8-M9 power | as specified | `tests/check_targets.py`, 011 |
| DRC and LVS | clean | clean at both levels and on the ECO'd top | cam-16, bpu-11, eco-2 |
| Sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS** on every configuration from `make signoff` in a fresh clone: partition 28 checks (cam-16), release 1.0's top 29 checks with `levels` and both die-area goals (bpu-11), ECO'd top 30 checks with `frozen`, `levels` and seven goals (eco-2); `runs/signoff11-arran_*.txt`. The same on commit c4818f8: cam-21, bpu-13, eco-6; `runs/signoff14-arran_*.txt` | 011, 7c1174c; 014, c4818f8 |
| ECO 1: cells added, removed, moved; nets rerouted | at most 150, 300, 10; 1,000 (set from the plan) | 128, 171, 0; 484 | eco-2 (011), the same as eco-1 (010) |
| Release bars | SIGNOFF PASS with `--release` | **SIGNOFF PASS** on every configuration: partition 30 checks with `lock`, `faults` (4 of 4) and `record` (cam-18), release 1.0's top 31 checks with `lock`, `levels`, three goals, `faults` (8 of 8) and `record` (bpu-12), ECO'd top 32 checks with `lock`, `frozen`, `levels`, seven goals, `faults` (7 of 7) and `record` (eco-3); `runs/release11-arran_*.txt` | 011, 7c1174c |

## Release 1.1

Release 1.1 is commit 7c1174c. It rebuilds from its own checkout with the installed tools:
`make signoff`, which also writes the hand-off sets, then
`signoff run signoff/arran_cam.toml --release`,
`signoff run signoff/arran_bpu.toml -D partition_views=handoff --release` and
`signoff run signoff/arran_bpu_eco.toml -D partition_views=handoff --release`
(`runs/011-release.rst`). Chip integration takes the ECO'd top's hand-off set in
`build/arran_bpu_eco/handoff`. Its files name `arran_bpu`, and its abstract is equal to
release 1.0's top's. `doc/integration.rst` no longer carries DR-18's rule.

Closed: every target in the table above, sign-off and the release bars on the partition, on
release 1.0's top and on the ECO'd top, the hand-off views and descriptions, and the
gate-level scan shift and BIST simulations on the final netlists with the exact BIST run
length.

Open, and limitations that the release carries:

- Power, static drop and the timing of paths that touch an SRAM rest on the SRAMs'
  typical-only views and the specification's SRAM power, so they are estimates. The bump
  feed points assume a 16 um pad, which no document fixes.
- The partition's timing models are written on the flow's own extraction at every corner.
  Flat timing on sign-off's slow and fast parasitics is the figure for paths across a
  partition's edge (`doc/integration.rst`, "Hand-off views").
- The exact BIST run length comes from one zero-delay simulation, with BIST_RUN updated at
  one phase of `clk`. The synchronizer can add a cycle in silicon, which the 3,000-cycle
  wait of the test procedure covers.
- Sign-off judges a sample: 30 and 20 mutants of one draw, and a share of the DRC windows.
  The partition's mutant draw 4 stays a listed miss at 25 of 30 (`runs/009-other-draws.rst`,
  survivors in `tb/README.rst`). Other draws were not run on the release 1.1 build.
- Reset points e to h (DR-23 and the three reset-window cases in `doc/interface.rst`,
  "Resets") came after commit 7c1174c, so release 1.1's runs did not include them. They
  pass in the `bench` and `gatesim` checks of the ECO'd top's sign-off run on commit
  c4818f8 (eco-6, run 014), on the patched RTL and on the synthesized and final netlists.
  Each reset point is tried at one phase of the clocks.
- The ECO's netlist difference compares cones on 4,096 random patterns, which can miss a
  difference that only rare values show. The final netlist is proved against the patched RTL
  by sign-off's `equiv` and `rtl` checks.
- `make signoff` took 199 minutes in run 011, with a release run sharing the machine for
  most of it, and 103 minutes without the ECO in run 008.

## Release 1.0

Release 1.0 is commit a1b4b20. It rebuilds from its own checkout with the installed tools:
`make signoff`, then `make handoff` at both levels (up to date after `make signoff`), then
`signoff run signoff/arran_cam.toml --release` and
`signoff run signoff/arran_bpu.toml -D partition_views=handoff --release`. Each level's
hand-off set (GDS, LEF, Liberty at SS, TT and FF, the final netlist, SPEF, constraints of each
mode, the scan and BIST descriptions and the TAP map) is written to `build/LEVEL/handoff`
and listed in `doc/integration.rst`, "Hand-off views".

Closed: every target in the table above, sign-off and the release bars at both levels, the
hand-off views and descriptions, and the gate-level scan shift and BIST simulations on both
final netlists with the exact BIST run length.

Open, and limitations that the release carries:

- DR-18 (`doc/design_review.rst`) stands as an integration rule in release 1.0. ECO 1
  removes it in release 1.1.
- Power, static drop and the timing of paths that touch an SRAM rest on the SRAMs'
  typical-only views and the specification's SRAM power, so they are estimates. The bump
  feed points assume a 16 um pad, which no document fixes.
- The partition's timing models are written on the flow's own extraction at every corner.
  Flat timing on sign-off's slow and fast parasitics is the figure for paths across a
  partition's edge (`doc/integration.rst`, "Hand-off views").
- The exact BIST run length comes from one zero-delay simulation, with BIST_RUN updated at
  one phase of `clk`. The synchronizer can add a cycle in silicon, which the 3,000-cycle
  wait of the test procedure covers.
- Sign-off judges a sample: 30 and 20 mutants of one draw, and 79 of 392 DRC windows at the
  partition and 434 of 2,166 at the top. Draws 2 to 4 (`runs/009-other-draws.rst`) passed
  DRC, gatesim and rtl at both levels, but on the release's bench two mutant draws fell
  below the bar (top draw 2, 25 of 30; partition draw 4, 24 of 30). The bench has since
  been extended for the survivors (commit 524f58c, no RTL change). On it the top's draws 2
  to 4 pass (28, 30 and 29 of 30), and the partition's draw 4 still fails at 25 of 30, a
  listed miss: each of its survivors stands in `tb/README.rst` with the reason no port shows
  it. A release run of release 1.0's configurations on the merged bench has not been made.

After the release, the bench gained a run with stuck read bits in two partition macros
(`+test=bist_fault`) and a step of `+test=review_maps`, which catch three mutants that
survived the partition's mutant check (`tb/README.rst`, "Mutants"). They change no RTL,
constraint or flow file. `signoff run --release` on commit cbd90b6, which holds them, passed
again on the build of release 1.0: partition 30 checks (cam-15), top 31 (bpu-10)
(`runs/008-release.rst`, "Release bars on the later bench"). Since then `bist_fault` holds
stuck read bits in every macro of every partition and of the histogram (commit 524f58c); that
form passes sign-off's `gatesim` on the synthesized and final netlists of both levels
(`runs/009-other-draws.rst`).

## ECO 1

ECO 1 makes `npu_rst_n` alone legal at every point of a set and of a frame (DR-18). The
NPU side of the map queue keeps a record of the cameras with a whole map of the open set and
drops their maps in the set that the NPU sends again, and `npu_rst_n` no longer flushes the
queue, so every camera keeps the map it took first (`doc/interface.rst`, "Resets"). The plan
was reviewed before the patch was written (DR-22 to DR-27). The change stands as patches in
`eco/` (RTL, bench, one probe), and `make eco-gds` applies it to release 1.0's routed top:
synthesis of the patched RTL, the netlist difference by cone function, the edit on the routed
database with every other cell and the clock tree in place, routing of the changed nets
alone, the release's repair and final stages, and the GDS. `make eco-handoff` writes its
hand-off set under the released top's name. `make signoff` now goes on to the ECO, its
sign-off and the own checks on the ECO'd top.

Done: the bench's reset points fail on release 1.0's RTL and pass on the patched RTL and on
the ECO'd netlist (`bench` and `gatesim` of eco-1 and eco-2); SIGNOFF PASS of the ECO's
configuration with `equiv` and `rtl` against the patched RTL, `frozen` and its goals; every
own check on the ECO'd top, and each own check's planted fault caught in the ECO's release
run. The ECO is part of release 1.1 (above), and what stays open is listed there.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The plan: arithmetic, memories, pipeline, BIST, clocks, floorplan, power, measured sizes |
| [doc/interface.rst](doc/interface.rst) | Ports, packets, formats, resets, ordering rules and the TAP instruction map |
| [doc/design_review.rst](doc/design_review.rst) | The plan's review: each failing case, its fix and the run that covers it |
| [doc/integration.rst](doc/integration.rst) | Notes for the SoC team |
| [tb/README.rst](tb/README.rst) | The testbench and its runs |
| [runs/README.rst](runs/README.rst) | The table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | The team's tools, their versions and which step each runs |

## Building and testing

The project needs the team's synthesis, place-and-route, simulation and equivalence
tools (named in `tools/README.rst`), OpenROAD, Verilator, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the sign-off command `signoff`, which is
the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

`make signoff` rebuilds both levels from a clean checkout and judges them: layout to GDS
with the ECO stage, hand-off views, sign-off of the partition and then of the top, and the
own checks, then ECO 1, its sign-off and the own checks on the ECO'd top. It prints one PASS
or FAIL line a step and fails on any failure. In a fresh clone of commit c4818f8 it took
338 minutes on 15 cores (run 014), with CI and a second sign-off run of the partition
sharing the machine for part of that time.

The test command, which CI runs through `.ci/run`, is

    make ci

It builds the ECO's patched copy and design description first, so a patch that no longer
applies fails CI at once. Then two branches run side by side:

- `signoff`'s lock, design, bench, coverage and mutant checks on the ECO'd top that chip
  integration takes, its lock, design and bench checks on release 1.0's top (the bench
  holds the partitions inside the top), and the partition's lock and design checks;
- the partition's flow through placement with its checks, the equivalence check of that
  netlist against the RTL and the partition's early sign-off run; release 1.0's top placed
  on the partition's early views, with its early run; the synthesis of the patched top,
  placed and stitched by the same flow, with the ECO configuration's early run on it; then
  the layout check.

The ECO's early run reads a stitched placement because the top's scan-input exceptions into
`npu_clk` match paths only once its chains are stitched. CI took 24.3 minutes on 15 cores
(run 014), with `make signoff` sharing the machine. Other targets:

| Target | Result |
|---|---|
| `make synth LEVEL=arran_cam` | Synthesis of a level, with its cell counts |
| `make place LEVEL=arran_cam` | Floorplan, scan swap, placement and scan stitch |
| `make timing LEVEL=arran_cam` | Timing of the placed level in every mode at SS |
| `make views LEVEL=arran_cam` | The partition's abstract and timing views for the top |
| `make cts`, `groute`, `droute`, `eco`, `final`, `gds` | The back-end stages of a level, each from the previous checkpoint |
| `make handoff LEVEL=arran_cam` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of a routed level |
| `make descriptions` | Scan and BIST descriptions of both levels and the TAP map, beside their views |
| `make handoff-parasitics` | Sign-off's slow and fast SPEF and the mode constraints, beside each level's views |
| `make probes` | The latency probe, the four-state reset check and the map-unload probe |
| `make bist-cycles` | Gate-level BIST through the TAP on both final netlists, with the exact run length |
| `make scan-sim` | The scan shift simulation through every chain of both final netlists |
| `make flat-timing` | Timing of the routed top with the partitions flat, every mode at SS and FF |
| `make bist-ir LEVEL=arran_cam`, then `LEVEL=arran_bpu` | Static IR drop of a routed level during BIST on every macro, against its share of the limit (`tests/bist_ir/README.rst`); `make bist-ir-bad` must catch damaged inputs |
| `python3 tests/check_targets.py` | SLVT share, routed utilization, channels, chains and layers |
| `make eco-gds` | ECO 1 on the routed top, from the patched copy (`eco-src`) through `eco-synth`, `eco-diff`, `eco-edit`, `eco-repair` and `eco-final` |
| `make eco-handoff`, `eco-handoff-parasitics` | The ECO'd top's hand-off set, named as the released top's |
| `make eco-scan-sim`, `eco-probes`, `eco-bist-cycles`, `eco-flat-timing`, `eco-bist-ir`, `eco-targets` | The own checks on the ECO'd top |
| `make eco-picture` | Maps of the ECO's cell changes |
| `make check-layout LEVEL=arran_cam` | Utilization, keep-out, pins, macros, chains and layers |

The layout stages run at 8 threads (`THREADS=8`, the default) for every recorded figure,
since a layout repeats exactly only at a fixed thread count.

Build results go to `build/`, which may be a link to a cache folder. It is never
committed.

## Sign-off

Each level is judged by `signoff run signoff/LEVEL.toml` from the project's root. The top
reads the routed partition's views with `-D partition_views=handoff`, after
`make handoff LEVEL=arran_cam`; CI reads the early views from the partition's placement.
The ECO'd top is judged by `signoff run signoff/arran_bpu_eco.toml -D
partition_views=handoff` after `make eco-gds`. A partition's run reads the top's bench, so
it must be repeated after any change to the top's RTL before the top's `levels` check
passes. Open items would stand in
`signoff/pending`; none is open. The own checks that the command does not make are the
probes, the BIST run-length probe, the scan shift simulation, flat timing, the
BIST-workload drop analysis, the layout check and `tests/check_targets.py`. Each one's bad
input is planted as a release fault in `signoff/*.toml`, so that `signoff run --release`
shows each check failing for its reason.
