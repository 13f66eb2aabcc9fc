# Arran-BPU

Arran-BPU paints lidar points with camera semantics for an AGV perception SoC. Points
arrive on a 64-bit AXI4-Stream and are broadcast to four identical camera partitions
(`arran_cam`), which project each point into their camera's image, keep a z-buffer in
pass one, and in pass two gather class scores from the camera's segmentation map, drop
occluded points and return the winning class with the point's bird's-eye-view cell. The
top (`arran_bpu`) counts the results in a 64 x 64 x 8 class histogram and streams it out
on request. It is built in ASAP7 for 1.06 GHz, with 56 SRAM macros, full scan, March C-
memory BIST and an IEEE 1149.1 TAP.

![Routed top level](runs/arran_bpu.png)

Both levels are **signed off**: `signoff run` gives SIGNOFF PASS on the camera partition
(cam-8) and on the top with the routed partition's views (bpu-3), on the layouts of commit
bffdf36 and the RTL frozen at commit 00e3033. A build from an empty folder at commit 9bd5bd1
gives the same layouts, and `signoff run --release` passes on both levels (cam-9, bpu-4;
`runs/006-release.rst`). Nothing stands in `signoff/pending`. The
targets that the command does not measure are checked by the project's own scripts, which
the table names.

## Targets and measured results

Measured at the commits and runs named; the records are in `runs/`. Figures that rest on
the SRAMs' typical-only timing views and on the specification's SRAM power are
estimates. The RTL is frozen at commit 00e3033.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS, every mode | 0.943 ns | partition +31.0 ps; top +83.5 ps | cam-8, bpu-3 (005, bffdf36) |
| Placed setup at SS (func, bist, shift, capture) | within 47 ps of the period | partition +35.3, +35.3, +3,707.7, +3,707.7 ps; top -3.6, -3.6, +359.7, +359.7 ps | 002, 5e7c26c |
| Hold at FF, every mode | 0 ps | partition +4.7 ps; top +9.9 ps | cam-8, bpu-3 |
| Flat timing across the hierarchy, every mode at SS and FF | met | +30.8 ps setup (SS, func and bist), +4.7 ps hold (FF, the partition's own scan path); worst boundary path +133.4 ps setup, +42.8 ps hold | `make flat-timing` on bpu-3 and cam-8 (005) |
| Throughput, pass one and pass two | at least 0.99 points a cycle | 1.0000 and 1.0000 | bench `+test=workload` in cam-8 and bpu-3 |
| Latency, point to histogram write | at most 40 cycles | 31 cycles | `make probes`, 00e3033 (005) |
| Cells, partition and top (planned) | 28,000 and 17,000 | 35,828 and 25,113 at the first synthesis (`HIST_BANKS` = 4); partition 35,816 and top 26,195 at 00e3033 | 001, `make synth`; cam-8, bpu-3 |
| SLVT share | at most 25% of cells | partition 10.2%, top 8.3% | `tests/check_targets.py`, 005 |
| Partition utilization, routed | 54% | 53.0% | `tests/check_targets.py`, 005 |
| Plain top channels | at most 12 um | 11.66 um | `tests/check_targets.py`, 005 |
| Scan chains | at most 32, 1,500 flops, 5% | 32 chains; partition 1,299 to 1,300, top 811 to 812 | `tests/check_targets.py`, 005 |
| Scan shift simulation, final netlists | every chain passes | 32 of 32 | `make scan-sim`, 005 |
| BIST on every macro, gate level | within 20,000 cycles | passes on both levels' final netlists from four start states: done with all 56 fail flags clear at the bench's first status capture, 4,033 cycles after BIST_RUN (an upper bound, since the status is read over the TAP) | sign-off gatesim, cam-8 and bpu-3 (005) |
| Static IR drop, functional workload | partition 0.4%, top 2.0% (3% in all at 1.25 times) | partition 0.272%; top 0.509% (estimates) | cam-8, bpu-3 |
| Static IR drop, BIST workload | as above | partition 0.263%; top 0.496% (own analysis, estimates) | `make bist-ir`, 005 |
| Routing layers | partition M1-M6, top M1-M7, M8-M9 power | as specified | `tests/check_targets.py`, 005 |
| DRC and LVS | clean | clean at both levels | cam-8, bpu-3 |
| Sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS** at both levels: partition 27 checks (cam-8, `runs/signoff-arran_cam.txt`), top 29 checks (bpu-3, `runs/signoff-arran_bpu.txt`); release bars pass on both levels rebuilt from an empty folder (cam-9, bpu-4) | 005; 006, 9bd5bd1 |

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

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench and the mutant check under `signoff`, the partition's flow through
placement with its checks, the equivalence check of that netlist against the RTL, the
early sign-off run on both levels and the layout check. Other targets:

| Target | Result |
|---|---|
| `make synth LEVEL=arran_cam` | Synthesis of a level, with its cell counts |
| `make place LEVEL=arran_cam` | Floorplan, scan swap, placement and scan stitch |
| `make timing LEVEL=arran_cam` | Timing of the placed level in every mode at SS |
| `make views LEVEL=arran_cam` | The partition's abstract and timing views for the top |
| `make cts`, `groute`, `droute`, `eco`, `final`, `gds` | The back-end stages of a level, each from the previous checkpoint |
| `make handoff LEVEL=arran_cam` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of a routed level |
| `make probes` | The latency probe and the four-state reset check |
| `make scan-sim` | The scan shift simulation through every chain of both final netlists |
| `make flat-timing` | Timing of the routed top with the partitions flat, every mode at SS and FF |
| `make bist-ir LEVEL=arran_cam`, then `LEVEL=arran_bpu` | Static IR drop of a routed level during BIST on every macro, against its share of the limit (`tests/bist_ir/README.rst`); `make bist-ir-bad` must catch damaged inputs |
| `python3 tests/check_targets.py` | SLVT share, routed utilization, channels, chains and layers |
| `make check-layout LEVEL=arran_cam` | Utilization, keep-out, pins, macros, chains and layers |

The layout stages run at 8 threads (`THREADS=8`, the default) for every recorded figure,
since a layout repeats exactly only at a fixed thread count.

Build results go to `build/`, which may be a link to a cache folder. It is never
committed.

## Sign-off

Each level is judged by `signoff run signoff/LEVEL.toml` from the project's root. The top
reads the routed partition's views with `-D partition_views=handoff`, after
`make handoff LEVEL=arran_cam`; CI reads the early views from the partition's placement.
A partition's run reads the top's bench, so it must be repeated after any change to the
top's RTL before the top's `levels` check passes. Open items would stand in
`signoff/pending`; none is open. The own checks that the command does not make are the probes, the scan shift
simulation, flat timing, the BIST-workload drop analysis and `tests/check_targets.py`.
