Integration notes
=================

These notes are for the SoC team that places ``arran_bpu``. The ports and their
behaviour are in :doc:`interface`, and the design in :doc:`specification`. Every figure
below names the run that gave it. Runs are listed in ``runs/README.rst``.

Clocks and resets
-----------------

``clk`` (1.06 GHz), ``npu_clk`` (800 MHz) and ``tap_tck`` (50 MHz) are asynchronous to
each other, and the block synchronizes every crossing itself. Each clock may run below its
nominal frequency, at any ratio to the others. The SoC must drive ``npu_clk`` and
``npu_rst_n`` from the NPU's clock domain and ``pt_*``, ``hist_*`` and ``rst_n`` from the
core's. In scan shift and capture every flop runs on ``clk`` at up to 100 MHz.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clocks during reset
   * - ``rst_n``
     - 16 cycles of the slower of ``clk`` and ``npu_clk`` (20 ns at the nominal frequencies)
     - ``clk`` and ``npu_clk`` running
   * - ``npu_rst_n``
     - 16 cycles of the slower of ``clk`` and ``npu_clk`` (20 ns at the nominal frequencies)
     - ``clk`` and ``npu_clk`` running
   * - ``tap_trst_n``
     - 40 ns (2 cycles of ``tap_tck``)
     - ``tap_tck`` may be stopped

At power-up, assert ``rst_n`` and ``npu_rst_n`` together with both clocks running, and
``tap_trst_n`` too if the TAP is used. ``tap_tck`` may stay stopped, since ``rst_n``
alone leaves the block in functional mode. After ``rst_n`` is released the block clears
its z-buffers and histogram, and ``pt_tready`` rises within 300 cycles. Wait for it
before the first packet. After scan, assert both resets again, as at power-up.

``npu_rst_n`` alone may be asserted at any point of a set and of a frame: the block keeps
each camera's first whole map of the open set, and the NPU then sends the open set again
(:doc:`interface`, "Resets"). This holds for the top of release 1.1, which is release 1.0's
top after ECO 1 (``eco/README.rst``); release 1.0's top is not for integration.

A typical frame is sent as follows.

#. Matrix packets for each camera (12 coefficients each), the grid origin and scale.
#. A clear packet with both bits set, if the previous frame's counts are no longer
   needed.
#. The four maps on ``seg_*`` at any time before pass two, one per camera.
#. The pass-one points, then a pass packet selecting pass two, then the same points
   again, then a pass packet selecting pass one.
#. A readout packet, and 4,096 beats on ``hist_*``.

The next frame's maps may be sent during the current frame. They wait until pass two
has ended.

Port budgets
------------

The block's constraints give the SoC side of each interface the share of the clock period
below, as the SoC's delay to or from the block's pin, measured from the clock's mean
arrival at the block's registers. The block meets its own share in every mode at SS and FF
(``runs/007-outline.rst``). Inputs are timed with a BUFx4 driver and outputs with a 5 fF
load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - SoC's delay, functional
     - SoC's delay, scan shift and capture
   * - ``pt_tdata``, ``pt_tvalid`` in, ``pt_tready`` out
     - ``clk``
     - 470 ps
     - 4 ns
   * - ``hist_tdata``, ``hist_tvalid``, ``hist_tlast`` out, ``hist_tready`` in
     - ``clk``
     - 425 ps
     - 4 ns
   * - ``seg_tdata``, ``seg_tvalid``, ``seg_tlast``, ``seg_tdest`` in, ``seg_tready`` out
     - ``npu_clk`` (``clk`` in scan)
     - 560 ps
     - 4 ns
   * - ``tap_tms``, ``tap_tdi`` in, ``tap_tdo`` out
     - ``tap_tck``
     - 8 ns
     - 8 ns
   * - ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - 4 ns
     - 4 ns
   * - ``rst_n``, ``npu_rst_n``, ``tap_trst_n``
     - none
     - at most one ``clk`` period from the pin to every register, no hold requirement
     - as functional

Pins
----

The die is 564.624 x 376.92 um. Signals use M1 to M7. All signal pins lie on M4 and M6
at the west and east ends of the spine, between the partitions. The table gives each bus
with its edge and its extent along that edge, measured up from the die's lower-left
corner. It is printed by ``flow/pin_table.py`` from the top's abstract
(``build/arran_bpu_eco/handoff/arran_bpu.lef``, eco-2, run 011, equal to release 1.0's),
which gives every pin's shape.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layers
     - Position along the edge (um)
   * - ``hist_tdata[63:0]``
     - 64
     - west
     - M4, M6
     - 134.88 to 206.90
   * - ``scan_in[31:0]``
     - 32
     - west
     - M4, M6
     - 135.26 to 241.46
   * - ``scan_out[31:0]``
     - 32
     - west
     - M4, M6
     - 135.94 to 242.08
   * - ``tap_tdi``
     - 1
     - west
     - M4
     - 137.58
   * - ``tap_tdo``
     - 1
     - west
     - M4
     - 146.99
   * - ``tap_tms``
     - 1
     - west
     - M4
     - 151.98
   * - ``tap_trst_n``
     - 1
     - west
     - M4
     - 152.84
   * - ``tap_tck``
     - 1
     - west
     - M6
     - 160.91
   * - ``scan_en``
     - 1
     - west
     - M4
     - 188.46
   * - ``npu_clk``
     - 1
     - east
     - M4
     - 198.73
   * - ``seg_tdata[127:0]``
     - 128
     - east
     - M4, M6
     - 199.49 to 221.11
   * - ``clk``
     - 1
     - west
     - M4
     - 208.52
   * - ``seg_tlast``
     - 1
     - east
     - M6
     - 222.74
   * - ``seg_tdest[1:0]``
     - 2
     - east
     - M4, M6
     - 223.30 to 223.39
   * - ``pt_tdata[63:0]``
     - 64
     - west
     - M4, M6
     - 223.62 to 237.47
   * - ``seg_tvalid``
     - 1
     - east
     - M4
     - 223.69
   * - ``seg_tready``
     - 1
     - east
     - M6
     - 224.02
   * - ``npu_rst_n``
     - 1
     - east
     - M4
     - 224.65
   * - ``hist_tlast``
     - 1
     - west
     - M6
     - 228.88
   * - ``hist_tvalid``
     - 1
     - west
     - M6
     - 232.21
   * - ``pt_tready``
     - 1
     - west
     - M6
     - 233.49
   * - ``pt_tvalid``
     - 1
     - west
     - M4
     - 233.68
   * - ``rst_n``
     - 1
     - west
     - M6
     - 239.63
   * - ``hist_tready``
     - 1
     - west
     - M4
     - 240.78

Power
-----

M8 and M9 carry only power, as a mesh of 0.46 um straps 0.08 um apart, VSS and VDD in
turn, which the SoC's bumps feed directly. The bumps are taken on a 50 um array starting
half a pitch from the die's lower-left corner, VDD where the column and row numbers add up
to an even number, with a pad of at least 16 um, so each rail has a bump for every
5,000 um2. The pad size is an assumption that no document fixes. It errs small, so the
drop below is not understated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Value
     - Run
   * - Power over pass two of the workload, whole block
     - none
     - 442.4 mW (estimate)
     - eco-2, run 011
   * - Current per rail at 0.7 V
     - none
     - 0.63 A (estimate)
     - eco-2, run 011
   * - Static drop inside the top's mesh, workload
     - 2.0%
     - 0.560% (estimate)
     - eco-2, run 011
   * - Static drop inside a partition, workload
     - 0.4%
     - 0.272% (estimate)
     - cam-16, run 011
   * - Static drop during BIST, top and partition
     - 2.0% and 0.4%
     - 0.517% and 0.264% (estimates)
     - ``make eco-bist-ir`` and ``make bist-ir``, run 011

The requirements' limit is 3% of static drop per rail at 1.25 times the pass-two power.
Drop is linear in current, so at the workload's own power the block may drop 2.4%, which
the specification shares as 0.4% for the partition and 2.0% for the top. The bumps and the
package are outside this budget. The power and drop figures are estimates, because the SRAMs
have typical-only views and draw the specification's figures (2.4 mW for each 256x128 macro
and 1.6 mW for each 128x64 macro).

Keep-out
--------

A 25 um square centred at 70% of the die width (395.24 um) on the spine's centre line
(188.46 um) is free of cells and of M1 to M7, for the SoC's thermal sensor and process
monitor. The M8 and M9 mesh passes over it.

Test
----

The TAP is a 4-bit IEEE 1149.1 controller without a boundary-scan register, because the
block's pins are not chip pads, so no BSDL file is delivered. The instruction map is in
:doc:`interface` and, machine-readable, in ``arran_bpu_tap.json``.

BIST: load BIST_RUN, let ``clk`` run at speed for at least 3,000 cycles, then read
BIST_STATUS (57 bits) and BIST_SIGNATURE (160 bits). A good part reads done, all 56 fail
flags 0 and every signature equal to ``32'h9983F49E``. On the final netlists the
partitions' controllers are done 2,570 ``clk`` cycles after the Update of BIST_RUN
and the top's after 2,569 (``make eco-bist-cycles``, run 011). The synchronizer into
``tap_tck`` can add a cycle in silicon, so 3,000 cycles leave about 400 to spare. Assert
``rst_n`` before going back to functional use, because BIST leaves the macros holding test
patterns. Each level's BIST description (``LEVEL_bist.json``) gives every macro's instance
path, controller, fail bit and signature register, each controller's March C- elements,
backgrounds, address range and cycle count, the signature polynomial
x^32 + x^22 + x^2 + x + 1 with its all-ones seed, and the TAP sequence.

Scan: load SCAN_MODE, which sets ``test_mode``, then shift at up to 100 MHz on ``clk``
with ``scan_en`` high, and capture with ``scan_en`` low. Hold ``rst_n`` and ``npu_rst_n``
high during scan, since the synchronized resets are loaded through the chains. In
``test_mode`` the ``npu_clk`` flops are clocked from ``clk``. ``scan_out`` is 0 outside
``test_mode``. Hold ``scan_en`` at 0 in functional use and in BIST. There are 32 chains,
6 in each partition on ``scan_in[6k+5:6k]`` and ``scan_out[6k+5:6k]`` for ``u_cam<k>``,
of 1,299 to 1,300 flops, and 8 at the top on bits 31:24, of 794 to 812 flops (ECO 1
removed 25 flops and added 4 to release 1.0's 811 to 812). Each level's scan description
(``LEVEL.scan``) lists every
chain's ports, length and flops in shift order with their clocks, and each lockup latch
where a chain passes between ``npu_clk`` and ``clk`` flops. The scan shift simulation reads
the same files. Its first line names the level. Then each chain has a line
``chain N SCAN_IN SCAN_OUT LENGTH LOCKUPS``, followed by a line ``flop N INSTANCE CLOCK``
for each flop from ``scan_in`` to ``scan_out`` and a line ``lockup N INSTANCE CLOCK`` where
a latch stands between two flops.

Hand-off views
--------------

``make signoff`` builds both levels and writes their views into ``build/LEVEL/handoff``, then
makes ECO 1 on the top and writes the ECO'd top's views into ``build/arran_bpu_eco/handoff``.
Chip integration takes the ECO'd top's files, which name ``arran_bpu`` like release 1.0's;
its abstract (``arran_bpu.lef``) is equal to release 1.0's. The partition's files name
``arran_cam`` and are not needed, since the partition's GDS is merged into the top's. The
table names the release 1.0 scripts; the ECO'd top's GDS, netlist, extraction and scan
description come from the ECO's own stages (``eco/README.rst``), and its BIST description
gives the ECO'd netlist's run length.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``LEVEL.gds``
     - The layout, cells and macros merged
     - ``flow/gds.py`` from the final DEF
   * - ``LEVEL.lef``
     - Abstract with pins, obstructions and supply straps
     - ``flow/handoff.tcl`` from the final database
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing models at SS, TT and FF, each written in a session of its own from
       ``views.sdc``, with the inputs undriven
     - ``flow/handoff.tcl``
   * - ``LEVEL.v``
     - Final netlist with scan, fill and taps included
     - ``flow/handoff.tcl``
   * - ``LEVEL.spef``
     - Parasitics of the flow's own extraction, behind the timing models
     - ``flow/final.tcl``
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - Parasitics that sign-off timed the slow and the fast corner on
     - ``make handoff-parasitics`` (partition) and ``make eco-handoff-parasitics`` (ECO'd
       top) from the level's sign-off run
   * - ``LEVEL.sdc``
     - The views constraints as the flow read them
     - ``flow/handoff.tcl``
   * - ``sdc/func.sdc``, ``shift.sdc``, ``capture.sdc``, ``bist.sdc``, ``views.sdc``
     - Constraints of each mode and of the views, with ``clocks.sdc`` and ``ports.sdc``
       that they read
     - ``make handoff-parasitics`` and ``make eco-handoff``, copied from
       ``constraints/LEVEL``
   * - ``LEVEL.scan``
     - Scan description
     - ``flow/scan_stitch.tcl``
   * - ``LEVEL_bist.json``
     - BIST description
     - ``flow/bist_description.py``
   * - ``arran_bpu_tap.json``
     - TAP instruction map
     - ``flow/tap_map.py``

The timing models, the power and the drop figures rest on the SRAMs' typical-only views
and the specification's SRAM power, and are estimates. The timing models of all three
corners are written on the flow's one extraction (``LEVEL.spef``, the kit's extraction rules
at their own resistance and capacitance), not on the slow corner's maximum or the fast
corner's minimum wires, so a model's clock-to-output differs by a few picoseconds from the
wires that sign-off times. Flat timing across the hierarchy (``make eco-flat-timing``), which
reads sign-off's own slow and fast parasitics of both levels, is therefore the figure for
paths that cross a partition's edge.
