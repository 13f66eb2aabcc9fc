# Arran-BPU

Arran-BPU paints lidar points with camera semantics for an AGV perception SoC. Points
arrive on a 64-bit AXI4-Stream and are broadcast to four identical camera partitions
(`arran_cam`), which project each point into their camera's image, keep a z-buffer in
pass one, and in pass two gather class scores from the camera's segmentation map, drop
occluded points and return the winning class with the point's bird's-eye-view cell. The
top (`arran_bpu`) counts the results in a 64 x 64 x 8 class histogram and streams it out
on request. It is built in ASAP7 for 1.06 GHz, with 56 SRAM macros, full scan, March C-
memory BIST and an IEEE 1149.1 TAP.

![Placed top level](runs/arran_bpu.png)

The design is **not signed off**. The camera partition gives SIGNOFF PASS. The top is
routed to GDS and has had one full sign-off run, and its open items, above all its IR
drop, are listed in `signoff/pending` with their figures. Where a target is measured by
one of the project's own scripts, the table names it.

## Targets and measured results

Measured at the commits and runs named; the records are in `runs/`. Figures that rest on
the SRAMs' typical-only timing views and on the specification's SRAM power are
estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS, every mode | 0.943 ns | partition +27.0 ps; top -4.4 ps on one map-data path (after the scan-input fix; -150 ps in bpu-1) | 003, 7b08577 |
| Placed setup at SS (func, bist, shift, capture) | within 47 ps of the period | partition +35.3, +35.3, +3,707.7, +3,707.7 ps; top -3.6, -3.6, +359.7, +359.7 ps | 002, 5e7c26c |
| Hold at FF, every mode | 0 ps | partition +8.2 ps; top +8.1 ps | 003, 7b08577 |
| Flat timing across the hierarchy | met | -24.6 ps setup (48 endpoints, reset into `u_cam3`, map data into `u_cam2`), hold met | 003, `make flat-timing` |
| Throughput, pass one and pass two | at least 0.99 points a cycle | 1.0000 and 1.0000 | bench `+test=workload`, af898bf |
| Latency, point to histogram write | at most 40 cycles | 31 cycles | `make probes`, af898bf |
| Cells, partition and top (planned) | 28,000 and 17,000 | 35,828 and 25,113 at synthesis (`HIST_BANKS` = 4) | 001, `make synth` |
| SLVT share | at most 25% of cells | partition 9.2%, top 13.0% | `tests/check_targets.py`, 003 |
| Partition utilization, routed | 54% | 53.0% | `tests/check_targets.py`, 003 |
| Plain top channels | at most 12 um | 11.66 um | `tests/check_targets.py`, 003 |
| Scan chains | at most 32, 1,500 flops, 5% | 32 chains; partition 1,299 to 1,300, top 745 to 746 | `tests/check_targets.py`, 003 |
| Scan shift simulation, final netlists | every chain passes | 32 of 32 | `make scan-sim`, 003 |
| BIST on every macro, gate level | within 20,000 cycles | 2,565 cycles; passes on both levels' final netlists | sign-off gatesim, 003 |
| Static IR drop | partition 0.4%, top 2.0% (3% in all at 1.25 times) | partition 0.399% (estimate); top 9.47% | 003 cam-4 and bpu-1 |
| Routing layers | partition M1-M6, top M1-M7, M8-M9 power | as specified | `tests/check_targets.py`, 003 |
| DRC and LVS | clean | clean at both levels | 003 |
| Sign-off | SIGNOFF PASS at every level | partition: **SIGNOFF PASS**, 27 checks (`runs/signoff-arran_cam.txt`); top: 23 checks passed, `slack`, `crossings`, `constrained`, `exceptions`, `ir`, `levels` and `record` failed (bpu-1) | partition at e42c908 with the layout of 7b08577; top 003 |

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

Build results go to `build/`, which may be a link to a cache folder. It is never
committed.

## Sign-off

Each level is judged by `signoff run signoff/LEVEL.toml` from the project's root. The top
reads the routed partition's views with `-D partition_views=handoff`, after
`make handoff LEVEL=arran_cam`; CI reads the early views from the partition's placement.
Open items stand in `signoff/pending`, and the own checks that the command does not make
are the probes, the scan shift simulation, flat timing and `tests/check_targets.py`.
